# core budgets against a pass-through bus register, which is clocked ahead of
# the mean for hold from the ports, as in release 1.1's shift views
/^set core /s|get_pins {[^}]*}|get_pins {u_dlbus.stage2[270]$_DFF_P_/CLK}|
