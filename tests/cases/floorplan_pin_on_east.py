import re
import sys

# lane_rx[0] moved from the south edge onto the east edge.
text = sys.stdin.read()
width = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).group(1)
text = re.sub(r"(- lane_rx\[0\] \+ NET .*?\+ PLACED \( )(\d+) (\d+)", rf"\g<1>{width} 40000", text, count=1, flags=re.S)
sys.stdout.write(text)
