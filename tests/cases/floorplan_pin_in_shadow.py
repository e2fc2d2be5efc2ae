import re
import sys

# net_bus[0] moved into the keep-out's shadow on the north edge (local x = 50 um).
text = sys.stdin.read()
text = re.sub(r"(- net_bus\[0\] \+ NET .*?\+ PLACED \( )(\d+)", r"\g<1>50000", text, count=1, flags=re.S)
sys.stdout.write(text)
