# Written by flow/tmx_port/floorplan.py from outline.json and flow/geometry.py; edit the generator.
export DIE_AREA = 0 0 117.504 79.920
export CORE_AREA = 0.864 1.080 116.640 78.840
export PLACE_PINS_ARGS = -exclude top:44.229-70.229 -exclude left:* -exclude right:*
export PIN_SHADOW = 44.229 70.229
