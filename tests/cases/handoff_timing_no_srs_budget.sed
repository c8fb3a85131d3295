# the SRS stream's input budgets left out of both SDC files alike
/get_ports srs_\*\]/d
