# make case-diff CASE_DIFF_EDIT=tests/cases/case_diff_smoke_record.sed CASE_DIFF_FILE=smoke.rec
# changes the last digit of smoke's first record, which no release has changed
3s/2$/3/
t
3s/.$/2/
