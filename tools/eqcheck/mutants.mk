# Surviving mutants of revision 3 that no test can kill, each proved equal to revision 3 after a
# reset, and one control mutant that must differ (outside CI).
MUTANT_PROOFS ?= $(BUILD)/mutant_proofs

.PHONY: mutant-proofs

mutant-proofs: eco-sources
	mkdir -p $(MUTANT_PROOFS)
	tools/eqcheck/mutants/prove.sh $(ECO_SRC) $(MUTANT_PROOFS) $(SS_LIBS)
