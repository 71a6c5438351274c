murphi_dir := $(dir $(lastword $(MAKEFILE_LIST)))

.PHONY: model
model:
	$(murphi_dir)run.sh
