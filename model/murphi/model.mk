# ==============================================================
# model.mk
# Make targets for the Murphi protocol models
# ==============================================================

MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

.PHONY: model model-broken

model:
	bash $(MODEL_DIR)run.sh

# Runs copies with one rule broken, so it must end in failure
model-broken:
	bash $(MODEL_DIR)run.sh --broken
