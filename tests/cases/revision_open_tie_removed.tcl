# removes the open tie-high cell of revision bit 1, as dead logic removal does without dont_touch
set inst [$block findInst {u_regs.u_revision.g_bit\[1\].u_high}]
$inst setDoNotTouch 0
[[$inst findITerm H] getNet] setDoNotTouch 0
odb::dbInst_destroy $inst
