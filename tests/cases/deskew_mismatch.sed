s/^check: \([0-9]*\) symbols equal to the model (0 mismatches)$/BENCH FAIL model mismatch at symbol 4410\ncheck: \1 symbols equal to the model (1 mismatches)/
s/^BENCH PASS$/BENCH FAIL 1 errors/
