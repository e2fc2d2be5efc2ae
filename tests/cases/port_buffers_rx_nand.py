import re
import sys

# The first two-input NAND gate of the partition takes lane_rx[5] on its A input, beside that pin's port buffer.
text = sys.stdin.read()
gate = re.search(r"\bNAND2\w*_ASAP7_75t_\w+\s+\S+\s+\(.*?\);", text, flags=re.S)
if not gate:
    sys.exit("no NAND2 gate")
broken, count = re.subn(r"\.A\([^()]*\)", ".A(lane_rx[5])", gate.group(0), count=1)
if count != 1:
    sys.exit("NAND2 gate without an A input")
sys.stdout.write(text[:gate.start()] + broken + text[gate.end():])
