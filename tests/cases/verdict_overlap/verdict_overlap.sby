[options]
mode prove
depth 3

[engines]
smtbmc

[script]
read -formal -sv flit_assembly.sv
prep -top rxll_flit_assembly

[files]
flit_assembly.sv
