# Sangamon-ILKN build
CONFIG := signoff/ilkn_bridge.toml
JOBS ?= 8
SIGNOFF := signoff run $(CONFIG) -j $(JOBS)

.PHONY: all ci bench mutants coverage early xcheck xcheck-case pytest signoff lock

all: place

include flow/flow.mk
-include model/model.mk

# Checks that CI runs on every landing
ci: bench mutants pytest xcheck flow-ci early

lock:
	signoff lock

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

early: global_place
	$(SIGNOFF) --early $(FLOW_BUILD)/5_1_global.odb --out build/signoff/early

pytest:
	python3 -m pytest -q model

xcheck:
	bash scripts/xcheck.sh

# Show that the four-state check fails when the design is never reset
xcheck-case:
	! bash scripts/xcheck.sh +skip_reset

signoff:
	$(SIGNOFF)
