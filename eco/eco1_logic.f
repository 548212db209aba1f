eco/eco1_logic.sv
