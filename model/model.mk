# PROTOCOL MODELS
MODEL_DIR   := $(BUILD)/model
MODELS      := ordering loops
MODEL_LIMIT := 300

.PHONY: model model-rumur
.SECONDARY:

model-rumur:
	@command -v rumur >/dev/null || apt-get install -y rumur

model: model-rumur $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))

$(MODEL_DIR)/%: model/%.m | model-rumur
	@mkdir -p $(MODEL_DIR)
	rumur --threads 4 --deadlock-detection stuck --colour off --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# A verifier that finds an error exits non-zero, and one stopped at the limit counts as a failure too.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	@echo "model $*"
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $< > $@.tmp 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E 'cover|No error|error\(s\)|failed|deadlock|states,' $@.tmp | grep -v 'explored'; \
	echo "$* ran $$((end - start)) s"; \
	if [ $$status -eq 124 ]; then echo "$* ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$* failed, trace in $@.tmp"; exit 1; fi; \
	mv $@.tmp $@
