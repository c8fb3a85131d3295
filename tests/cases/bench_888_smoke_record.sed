# make bench-888 BENCH_888_EDIT=tests/cases/bench_888_smoke_record.sed BENCH_888_FILE=smoke.rec
# changes the top digit of smoke's first record, so that the run meets a record it does not expect
3s/^\(.\{24\}\)0/\11/
t
3s/^\(.\{24\}\)./\10/
