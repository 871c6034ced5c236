# Revision B's netlist is frozen: repairs size and buffer cells, and swap no
# pins, rebuild no logic and copy no clock gates.
set_opt_config -keep_logic 1
