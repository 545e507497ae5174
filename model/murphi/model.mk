# ====================================================================
#  model.mk            Dictionary protocol model checks
# ====================================================================

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/model
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -std=gnu11 -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300

MODEL_CHECK := env MODEL_DIR=$(MODEL_DIR) MODEL_BUILD=$(MODEL_BUILD) \
               RUMUR=$(RUMUR) MODEL_CC=$(MODEL_CC) MODEL_CFLAGS="$(MODEL_CFLAGS)" \
               MODEL_THREADS=$(MODEL_THREADS) MODEL_LIMIT=$(MODEL_LIMIT) \
               sh $(MODEL_DIR)/check_model.sh

.PHONY: model model-design model-mistakes

model: model-design model-mistakes

# ====================================================================
#  Design
# ====================================================================

model-design:
	$(MODEL_CHECK) dict_messages
	$(MODEL_CHECK) dict_pipeline

# ====================================================================
#  Mistake switches
# ====================================================================

# Each switch breaks one rule of the design, and its run must fail on
# the named property, to show that the property can fail.
model-mistakes:
	$(MODEL_CHECK) dict_messages DROP_TO_ROW_END \
	    "dictionary access after a format error in the same stripe"
	$(MODEL_CHECK) dict_pipeline CLEAR_AT_E1 \
	    "encoder decision differs from the sequential reference"
	$(MODEL_CHECK) dict_pipeline NO_BYPASS \
	    "encoder decision differs from the sequential reference"
	$(MODEL_CHECK) dict_pipeline NO_LITERAL_STALL \
	    "dictionary port read and written in one cycle"
