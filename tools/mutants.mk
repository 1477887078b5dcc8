# ----------------------------------------------------------------------
# mutants.mk    eqcheck proofs of mutants against the RTL
# ----------------------------------------------------------------------

MUTANT_SCRIPT  = $(ROOT)/tools/mutants.sh
MUTANT_BUDGET ?= 900

# $(call mutant_proof,PATCH,TOP,FOLDER,FILES); FILES relative to the project
mutant_proof = MUTANT_LIBS="$(strip $(SYNTH_LIBS))" DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(NUM_CORES) \
               MUTANT_BUDGET=$(MUTANT_BUDGET) $(MUTANT_SCRIPT) $(1) $(2) $(3) $(4)
