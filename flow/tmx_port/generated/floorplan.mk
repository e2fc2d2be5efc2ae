# Written by flow/tmx_port/floorplan.py from outline.json and flow/geometry.py; edit the generator.
export DIE_AREA = 0 0 122.688 82.080
export CORE_AREA = 0.864 1.080 121.824 81.000
export PLACE_PINS_ARGS = -exclude top:44.845-70.845 -exclude left:* -exclude right:*
export PIN_SHADOW = 44.845 70.845
