s/^module vlt_csr$/module vlt_csr_mutant/
/write_overtaken <= aw_held/s/~core_alive/core_reset/
