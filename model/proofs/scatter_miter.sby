[tasks]
prove
bad

[options]
prove: mode prove
prove: depth 4
bad: mode bmc
bad: depth 8

[engines]
smtbmc yices

[script]
prove: read_slang tmx_pkg.sv scatter_orig.sv scatter_mut.sv scatter_miter.sv --top scatter_miter
bad: read_slang tmx_pkg.sv scatter_orig.sv scatter_bad.sv scatter_miter.sv --top scatter_miter
prep -top scatter_miter
async2sync

[files]
tmx_pkg.sv
scatter_orig.sv
prove: scatter_mut.sv
bad: scatter_bad.sv
scatter_miter.sv
