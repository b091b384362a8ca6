# first clock gate of the engine netlist with its enable tied high
0,/^ *ICGx[0-9]*_ASAP7_75t_[A-Z]* .*\.ENA(/s/^\( *ICGx[0-9]*_ASAP7_75t_[A-Z]* .*\.ENA(\)[^)]*)/\11'b1)/
