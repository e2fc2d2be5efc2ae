import re
import sys

# A chain's scan_out is taken from its end and hung on a synchronizer's first stage of that same chain,
# which the chain then ends on: the chain is cut there and the rest of its flops are left on no chain.
text = sys.stdin.read()
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]

# Each net's connections, and the net on each instance pin.
connections = {}
pin_net = {}
for name, body in re.findall(r"^\s*- (\S+)(.*?);", nets, re.M | re.S):
    pins = re.findall(r"\( (\S+) (\S+) \)", body)
    connections[name] = pins
    for inst, pin in pins:
        pin_net[(inst, pin)] = name


def chain(index):
    """Flops of one chain in order, from its scan input through buffers, to its scan output."""
    flops = []
    net = pin_net[("PIN", f"scan_in[{index}]")]
    seen = set()
    while net not in seen:
        seen.add(net)
        # A flop's QN also drives its functional loads, so the next SI is taken before any buffer.
        step = None
        scan_inputs = [inst for inst, pin in connections[net] if pin == "SI"]
        if scan_inputs:
            flops.append(scan_inputs[0])
            step = pin_net.get((scan_inputs[0], "QN"))
        else:
            for inst, pin in connections[net]:
                if pin == "A" and (inst, "Y") in pin_net:
                    step = pin_net[(inst, "Y")]
        if step is None:
            break
        net = step
    return flops


for index in range(6):
    firsts = [flop for flop in chain(index) if re.search(r"_sync\.meta", flop)]
    if firsts:
        break
first = firsts[0]
port = f"scan_out[{index}]"
text = text.replace(f"( PIN {port} ) ", "")
text = text.replace(f"( {first} QN )", f"( {first} QN ) ( PIN {port} )", 1)
sys.stdout.write(text)
