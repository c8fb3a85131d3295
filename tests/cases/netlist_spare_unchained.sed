# the ECO's spare flop taken off its chain, which closes over it
/^ SDFHx1_ASAP7_75t_R spare_20_flop_0 /,/;$/s/\.SI(_007746_)/.SI(spare_20_low)/
s/\.SI(eco_full_n))/.SI(_007746_))/
