# the FF parasitics left out of the build's manifest, as a build that stopped
# writing a view would give
/^garwolin_bmt_ff\.spef /d
