import re
import sys

# The top's lane_rx1[7] net also reaches the input of the top's first buffer.
text = sys.stdin.read()
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
buffer = re.search(r"^\s*- (\S+) BUF\w*_ASAP7_\w+ ", components, flags=re.M)
if not buffer:
    sys.exit("no buffer on the top")
nets = text.index("\nNETS ")
net = re.compile(r"^(\s*- lane_rx1\\?\[7\\?\] \( PIN \S+ \))", flags=re.M).search(text, nets)
if not net:
    sys.exit("no lane_rx1[7] net")
sys.stdout.write(text[:net.end()] + f" ( {buffer.group(1)} A )" + text[net.end():])
