# the last digit of the LEF's sha256 changed, as a rebuilt LEF of other content
# would give
/^garwolin_bmt\.lef /{s/0$/1/;t;s/[1-9a-f]$/0/;}
