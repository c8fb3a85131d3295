# core budgets against the clock pin of an SRAM, which is clocked ahead of the
# registers, in place of the register that at_mean_arrival chose
/^set core /s|get_pins {[^}]*}|get_pins {u_update.u_ram_r0.u_mem/clk}|
