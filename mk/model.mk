MODEL_DIR := $(BUILD)/model

.PHONY: model
model:
	model/protocol/run.sh $(abspath $(MODEL_DIR))
