# Slice netlist with its first AND2 gate turned into an OR2
0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /
