# Written by flow/tmx_port/floorplan.py from outline.json and flow/geometry.py; edit the generator.
export DIE_AREA = 0 0 114.480 75.600
export CORE_AREA = 0.864 1.080 113.616 74.520
export PLACE_PINS_ARGS = -exclude top:42.501-68.501 -exclude left:* -exclude right:*
export PIN_SHADOW = 42.501 68.501
