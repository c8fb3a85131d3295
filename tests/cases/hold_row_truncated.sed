# the first path of the functional table has lost its capture gates, as a cut-off session leaves it
2s/\t[^\t]*$//
