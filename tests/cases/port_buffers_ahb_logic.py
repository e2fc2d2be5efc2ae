import re
import sys

# The top's ahb_hwrite net also reaches the first NAND2 gate of the top.
text = sys.stdin.read()
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
gate = re.search(r"^\s*- (\S+) NAND2\w*_ASAP7_\w+ ", components, flags=re.M)
if not gate:
    sys.exit("no NAND2 gate on the top")
nets = text.index("\nNETS ")
net = re.compile(r"^(\s*- ahb_hwrite \( PIN \S+ \))", flags=re.M).search(text, nets)
if not net:
    sys.exit("no ahb_hwrite net")
sys.stdout.write(text[:net.end()] + f" ( {gate.group(1)} A )" + text[net.end():])
