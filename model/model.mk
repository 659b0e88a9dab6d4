# Reference models, checked with Rumur (outside CI)

MODEL_DIR := $(BUILD)/model
MODEL_NAMES := slot_life flow_pipe
MODEL_THREADS ?= 4
# constants to override, such as MODEL_SET="STICKY_INVALIDATE=0"
MODEL_SET ?=

RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off
MODEL_CFLAGS := -std=c11 -O2 -mcx16

model: $(addprefix model-,$(MODEL_NAMES))

rumur-install:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

# The source is copied so that MODEL_SET can change its constants without touching model/.
model-%: model/%.m rumur-install
	@mkdir -p $(MODEL_DIR)
	cp $< $(MODEL_DIR)/$*.m
	for setting in $(MODEL_SET); do \
	  sed -i "s/^  $${setting%%=*}: .*/  $${setting%%=*}: $${setting#*=};/" $(MODEL_DIR)/$*.m; \
	done
	rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	set -o pipefail; $(MODEL_DIR)/$* | tee $(MODEL_DIR)/$*.log | grep -v "states explored"

.PHONY: model rumur-install
