# Written by flow/tmx_port/floorplan.py from outline.json and flow/geometry.py; edit the generator.
export DIE_AREA = 0 0 111.024 73.440
export CORE_AREA = 0.864 1.080 110.160 72.360
export PLACE_PINS_ARGS = -exclude top:41.821-67.821 -exclude left:* -exclude right:*
export PIN_SHADOW = 41.821 67.821
