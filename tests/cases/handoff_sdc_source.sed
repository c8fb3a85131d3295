# a hand-off SDC that still sources at_mean_arrival from the sign-off install
/^set core /i\
source /opt/signoff/sdc.tcl
