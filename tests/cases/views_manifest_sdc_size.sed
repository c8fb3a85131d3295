# one more digit in the size of the functional SDC at SS, with its checksum kept
/^garwolin_bmt_func_ss\.sdc /s/ \([0-9][0-9]*\) / 1\1 /
