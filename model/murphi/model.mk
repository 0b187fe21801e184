MODEL_DIR ?= build/model

.PHONY: model
model:
	bash model/murphi/run.sh $(MODEL_DIR)
