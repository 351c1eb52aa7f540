# FOUR-STATE RESET AND COVERAGE
# Both levels run, and a rule fails after the last level if any failed.
VERIF_WORK ?= build/verif
VERIF_CORES ?= 3

.PHONY: fourstate coverage

fourstate:
	@status=0; for level in $(LEVELS); do \
		FOURSTATE_DIR=$(PROJECT)/$(VERIF_WORK)/fourstate/$$level scripts/fourstate.sh $$level || status=1; \
	done; exit $$status

coverage:
	@status=0; for level in $(LEVELS); do \
		signoff run signoff/$$level.toml -j $(VERIF_CORES) --only coverage --out $(VERIF_WORK)/$$level.coverage || status=1; \
	done; exit $$status

# RANDOM START VALUES
# Every sign-off run of both levels repeats from random register, memory and bench values over four seeds.
.PHONY: random-starts $(addprefix random-starts-,$(LEVELS))

random-starts: $(addprefix random-starts-,$(LEVELS))

$(addprefix random-starts-,$(LEVELS)): random-starts-%:
	RANDOM_JOBS=$(VERIF_CORES) scripts/random_starts.sh $* $(PROJECT)/$(VERIF_WORK)/random_starts/$*
