import re
import sys

# scan_out[0] is taken from the end of chain 0 and hung on a synchronizer's first stage, which the
# chain then ends on: the chain is cut there and the rest of its flops are left on no chain.
text = sys.stdin.read()
first = re.search(r"\( (\S+_sync\.meta\S*) QN \)", text).group(1)
text = text.replace("( PIN scan_out[0] ) ", "").replace("( PIN scan_out\\[0\\] ) ", "")
text = text.replace(f"( {first} QN )", f"( {first} QN ) ( PIN scan_out[0] )", 1)
sys.stdout.write(text)
