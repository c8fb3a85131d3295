# a budget on a port that the block does not have, which the timer warns of
s/get_ports beam_ready\]/get_ports beam_request]/
