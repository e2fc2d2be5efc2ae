# prepare.py fills in the limit and bounds of the reset-value tasks from the RTL's reset value of queue_limit
[tasks]
prove
tight
reset_value
reset_tight

[options]
prove: mode prove
prove: depth 16
reset_value: mode prove
reset_value: depth 16
tight: mode bmc
tight: depth 50
reset_tight: mode bmc
reset_tight: depth 60

[engines]
smtbmc yices

[script]
prove: read_slang tmx_pkg.sv tmx_sequencer.sv tmx_freeze.sv tmx_gather.sv tmx_scatter.sv queue_bound.sv --top queue_bound
reset_value: read_slang -G LIMIT=RESET_LIMIT -G BOUND=RESET_BOUND tmx_pkg.sv tmx_sequencer.sv tmx_freeze.sv tmx_gather.sv tmx_scatter.sv queue_bound.sv --top queue_bound
tight: read_slang -G BOUND=33 tmx_pkg.sv tmx_sequencer.sv tmx_freeze.sv tmx_gather.sv tmx_scatter.sv queue_bound.sv --top queue_bound
reset_tight: read_slang -G LIMIT=RESET_LIMIT -G BOUND=RESET_TIGHT tmx_pkg.sv tmx_sequencer.sv tmx_freeze.sv tmx_gather.sv tmx_scatter.sv queue_bound.sv --top queue_bound
prep -top queue_bound
async2sync

[files]
tmx_pkg.sv
tmx_sequencer.sv
tmx_freeze.sv
tmx_gather.sv
tmx_scatter.sv
queue_bound.sv
