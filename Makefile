include tools/tools.mk
-include model/model.mk
include $(wildcard flow/*/level.mk)

.PHONY: ci

ci: ci-port eq-port early-port check-floorplan
