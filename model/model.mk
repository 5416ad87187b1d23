# -----------------------------------------------------------------------------
# model.mk
# Murphi model checks and reference model runs
# -----------------------------------------------------------------------------

MODEL_BUILD     := build/model
MODEL_THREADS   := 4
MODEL_SECONDS   := 300
MURPHI_MODELS   := rast_credit rast_bank
MURPHI_VERIFIER := $(MURPHI_MODELS:%=$(MODEL_BUILD)/%)

.PHONY: model model-faults model-hash model-throughput model-golden

# -----------------------------------------------------------------------------
# Murphi
# -----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MURPHI_VERIFIER): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A verifier exits non-zero on an error, and timeout gives 124 when it runs too long.
model: $(MURPHI_VERIFIER)
	@for name in $(MURPHI_MODELS); do \
	  echo "model: $$name"; \
	  if ! timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    grep -v "^	 thread" $(MODEL_BUILD)/$$name.log | tail -40; \
	    echo "MODEL FAIL: $$name (log in $(MODEL_BUILD)/$$name.log)"; \
	    exit 1; \
	  fi; \
	  if ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "MODEL FAIL: $$name gave no verdict"; \
	    exit 1; \
	  fi; \
	  grep "cover " $(MODEL_BUILD)/$$name.log; \
	  grep "rules fired in" $(MODEL_BUILD)/$$name.log | grep -v thread; \
	done
	@echo "MODEL PASS"

# Each seeded fault must make its model fail: one credit too many overflows a
# queue, and two forwarding registers miss the write on the read edge.
model-faults:
	mkdir -p $(MODEL_BUILD)/faults
	sed 's/^  CREDITS : DEPTH;/  CREDITS : DEPTH + 1;/' model/murphi/rast_credit.m > $(MODEL_BUILD)/faults/credit_extra.m
	sed 's/^  FORWARDS : 3;/  FORWARDS : 2;/' model/murphi/rast_bank.m > $(MODEL_BUILD)/faults/bank_two_forwards.m
	grep -q "CREDITS : DEPTH + 1;" $(MODEL_BUILD)/faults/credit_extra.m
	grep -q "FORWARDS : 2;" $(MODEL_BUILD)/faults/bank_two_forwards.m
	@for name in credit_extra bank_two_forwards; do \
	  rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/faults/$$name.c $(MODEL_BUILD)/faults/$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/faults/$$name $(MODEL_BUILD)/faults/$$name.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/faults/$$name > $(MODEL_BUILD)/faults/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "error(s) found" $(MODEL_BUILD)/faults/$$name.log; then \
	    echo "MODEL FAIL: seeded fault $$name was not found (exit $$status)"; \
	    exit 1; \
	  fi; \
	  echo "$$name: $$(grep -A2 'error trace for the error' $(MODEL_BUILD)/faults/$$name.log | tail -1)"; \
	done
	@echo "MODEL FAULTS FOUND"

# -----------------------------------------------------------------------------
# Reference model
# -----------------------------------------------------------------------------

model-hash:
	python3 model/rast_model.py check-hash

model-throughput:
	mkdir -p $(MODEL_BUILD)
	python3 model/rast_model.py throughput | tee $(MODEL_BUILD)/throughput.txt

model-golden:
	python3 model/rast_model.py golden
