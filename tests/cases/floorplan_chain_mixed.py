import re
import sys

# The SI pins of one core_clk flop and one rx_clk flop trade nets, so chains 0 to 3 and 4 and 5 mix domains.
text = sys.stdin.read()
core = re.search(r"\( (u_gather\S+) SI \)", text).group(1)
rx = re.search(r"\( (u_deskew\.line\S+) SI \)", text).group(1)
text = text.replace(f"( {core} SI )", "( SWAP_MARK SI )").replace(f"( {rx} SI )", f"( {core} SI )")
text = text.replace("( SWAP_MARK SI )", f"( {rx} SI )")
sys.stdout.write(text)
