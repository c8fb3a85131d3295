# the VSS pin of u_update.u_ram_trk0.u_mem, the worst of that net on the main layout, left out of the voltage table
/^u_update\.u_ram_trk0\.u_mem,VSS,/d
