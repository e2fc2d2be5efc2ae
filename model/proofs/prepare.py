import re
import sys
from pathlib import Path

GATE = re.compile(
    r"\s*tmx_clock_gate\s+\w+\s*\(\s*\.clk\s*\((?P<clk>[^)]*)\),\s*\.enable\s*\((?P<enable>.*?)\),"
    r"\s*\.test_enable\s*\([^)]*\),\s*\.gated_clk\s*\((?P<gated>[^)]*)\)\s*\);\n",
    re.S,
)

RESET_LIMIT = re.compile(r"cfg_queue_limit <= \{4\{6'd(\d+)\}\};")

ENTRY_LOAD = "if (queue_write && queue_tail[i]) data <= fields;"
VARIANTS = {
    # survivor 103: entry 6 loads whenever the tail is there, written or not
    "mut": "if (((i == 6) ? 1'b1 : queue_write) && queue_tail[i]) data <= fields;",
    # a live entry overwritten, which the miter must report
    "bad": "if ((i == 0) || (queue_write && queue_tail[i])) data <= fields;",
}


# The proofs take one clock, so each clock gate and the flops behind it become flops with an enable.
def ungate(text):
    gates = {}

    def drop(match):
        gates[match.group("gated").strip()] = (match.group("clk").strip(), match.group("enable").strip())
        return "\n"

    text = GATE.sub(drop, text)
    for gated, (clock, enable) in gates.items():
        flop = re.compile(r"always_ff @\(posedge " + re.escape(gated) + r"\)\n(\s*)")
        text, count = flop.subn(lambda m: f"always_ff @(posedge {clock})\n{m.group(1)}if ({enable}) ", text)
        if count == 0:
            sys.exit(f"no flop on {gated}")
    return text


# The modules' own assertions hold only with the rest of the partition around them.
def strip_assertions(text):
    return "".join(line for line in text.splitlines(keepends=True) if "assert property" not in line)


# The reset-value tasks of queue_bound.sby take queue_limit's reset value from the register file.
def write_queue_tasks(rtl, out):
    found = RESET_LIMIT.findall((rtl / "tmx_regs.sv").read_text())
    if len(found) != 1:
        sys.exit("the reset value of queue_limit is not where the proof expects it")
    limit = int(found[0])
    tasks = (Path(__file__).parent / "queue_bound.sby").read_text()
    for name, value in (("RESET_LIMIT", limit), ("RESET_BOUND", limit + 5), ("RESET_TIGHT", limit + 4)):
        if name not in tasks:
            sys.exit(f"queue_bound.sby has no {name}")
        tasks = tasks.replace(name, str(value))
    (out / "queue_bound.sby").write_text(tasks)
    print(f"queue_limit resets to {limit} in {rtl}: reset-value bound {limit + 5}, tight {limit + 4}")


def main():
    rtl, out = Path(sys.argv[1]), Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    write_queue_tasks(rtl, out)
    (out / "tmx_pkg.sv").write_text((rtl / "tmx_pkg.sv").read_text())
    for name in ("tmx_sequencer", "tmx_freeze", "tmx_gather", "tmx_scatter"):
        text = strip_assertions(ungate((rtl / f"{name}.sv").read_text()))
        (out / f"{name}.sv").write_text(text)

    scatter = (out / "tmx_scatter.sv").read_text()
    if scatter.count(ENTRY_LOAD) != 1:
        sys.exit("the queue entry load is not where the proof expects it")
    (out / "scatter_orig.sv").write_text(scatter.replace("module tmx_scatter\n", "module tmx_scatter_orig\n"))
    for name, load in VARIANTS.items():
        text = scatter.replace(ENTRY_LOAD, load).replace("module tmx_scatter\n", "module tmx_scatter_mut\n")
        (out / f"scatter_{name}.sv").write_text(text)


if __name__ == "__main__":
    main()
