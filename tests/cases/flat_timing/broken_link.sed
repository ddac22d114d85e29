# Bad case of the flat timing script: the first cell of the partition's
# netlist gets a master that no Liberty holds, so the copies do not link.
# Applied by sed to the netlist that write_verilog wrote.
0,/^ *[A-Za-z0-9_]*_ASAP7_75t_[LRS]* [^ ]/ s/_ASAP7_75t_\([LRS]*\) /_ASAP7_75t_\1_MISSING /
