import re
import sys

# The first two-input AND gate of the placed netlist becomes an OR gate.
text = sys.stdin.read()
text = re.sub(r"\bAND2x2_ASAP7_75t_(R|L|SL)\b", r"OR2x2_ASAP7_75t_\1", text, count=1)
sys.stdout.write(text)
