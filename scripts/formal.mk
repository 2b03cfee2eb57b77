# FORMAL
# The mutant of vlt_command that the benches leave alive is proved equivalent
# to the original by induction. The same miter must fail on a mutant of the
# same line that the benches kill, with the outputs of the two copies apart.
# Two mutants of the slave's write_overtaken flop are proved equivalent in
# the same way, with legal resets assumed, and that miter must fail on a
# third, which answers an overtaken command one edge late.
FORMAL := build/formal
FORMAL_MUTANTS := $(FORMAL)/load_first_etype_stuck.sv $(FORMAL)/load_first_read_inverted.sv
FORMAL_CSR_MUTANTS := $(FORMAL)/overtaken_late_clear.sv $(FORMAL)/overtaken_reset_only.sv $(FORMAL)/overtaken_ready_only.sv

.PHONY: formal

$(FORMAL)/load_first_%.sv: tests/cases/load_first_%.sed rtl/vlt_command.sv
	@mkdir -p $(@D)
	sed -f $< rtl/vlt_command.sv > $@
	@test "$$(diff rtl/vlt_command.sv $@ | grep -c '^>')" = 2 || { echo "formal: $< did not apply to rtl/vlt_command.sv"; exit 1; }

$(FORMAL)/overtaken_%.sv: tests/cases/overtaken_%.sed rtl/vlt_csr.sv
	@mkdir -p $(@D)
	sed -f $< rtl/vlt_csr.sv > $@
	@test "$$(diff rtl/vlt_csr.sv $@ | grep -c '^>')" = 2 || { echo "formal: $< did not apply to rtl/vlt_csr.sv"; exit 1; }

formal: $(FORMAL_MUTANTS) $(FORMAL_CSR_MUTANTS)
	FORMAL_DIR=$(FORMAL) sby -f -j 2 --prefix $(FORMAL)/load_first tests/formal/load_first.sby
	@grep "successful proof by k-induction" $(FORMAL)/load_first_equivalent/logfile.txt | head -1
	@grep "DONE (PASS, rc=0)" $(FORMAL)/load_first_equivalent/logfile.txt
	@grep "failed assertion .*outputs_agree" $(FORMAL)/load_first_negative/logfile.txt | head -1
	@grep "DONE (FAIL, rc=0)" $(FORMAL)/load_first_negative/logfile.txt
	@echo "formal: the load_first mutant is equivalent, and the check failed on the read-inverted mutant, as it must"
	FORMAL_DIR=$(FORMAL) sby -f -j 3 --prefix $(FORMAL)/overtaken tests/formal/overtaken.sby
	@for task in late_clear reset_only; do \
	  grep "successful proof by k-induction" $(FORMAL)/overtaken_$$task/logfile.txt | head -1; \
	  grep "DONE (PASS, rc=0)" $(FORMAL)/overtaken_$$task/logfile.txt || exit 1; \
	done
	@grep "failed assertion .*outputs_agree" $(FORMAL)/overtaken_ready_only/logfile.txt | head -1
	@grep "DONE (FAIL, rc=0)" $(FORMAL)/overtaken_ready_only/logfile.txt
	@echo "formal: the late_clear and reset_only mutants of write_overtaken are equivalent, and the check failed on the ready_only mutant, as it must"
