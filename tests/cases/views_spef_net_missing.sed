# drops the parasitics of the first net of the name map, which drives an inverter and a scan input
/^\*D_NET \*1 /,/^\*END/d
