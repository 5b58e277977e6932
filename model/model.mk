# Model checking of the lease protocol and the bank pipeline

.PHONY: model model-install

# install the model checker from the distribution when it is missing
model-install:
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

model: model-install
	bash model/run.sh
