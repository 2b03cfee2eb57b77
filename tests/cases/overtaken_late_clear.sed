s/^module vlt_csr$/module vlt_csr_mutant/
/write_overtaken <= aw_held/s/ \& ~write_done//
