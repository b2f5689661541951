/^        else if (!adapt)$/{n;s/^\(            run_adapt <= \)1'b0;$/\1run_adapt;/;}
s/^\(    assign computing = run_adapt\) & adapt;$/\1;/
