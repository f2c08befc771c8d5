# ==============================================================
# model.mk
# Protocol model targets and their package
# ==============================================================

include model/murphi/model.mk

# Murphi compiler from the Debian archive
.PHONY: model-package
model-package:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

model model-broken: model-package
