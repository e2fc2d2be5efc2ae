import re
import sys

# The first scan flop of the netlist with its scan enable tied low, so it captures D while its chain shifts.
text = sys.stdin.read()
flop = re.search(r"SDFHx\d_ASAP7_75t_\w+\s+\S+\s+\(.*?\);", text, flags=re.S)
if not flop:
    sys.exit("no scan flop")
broken = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", flop.group(0), count=1)
sys.stdout.write(text[:flop.start()] + broken + text[flop.end():])
