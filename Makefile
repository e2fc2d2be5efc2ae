# CONTENT STAMPS
# Stages depend on stamps of their scripts and settings rather than on the
# files themselves, so that a stage runs again when an input's content
# changes, not its date. A stamp is rewritten only when its file's checksum
# differs from the one that it holds.
STAMPS := build/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))

# SPEED GRADE
# GRADE=1200 builds the 1.2 GHz grade beside the released one, with its own
# constraints, design files, settings and build folders.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
GRADE_SRC := build/tmx_top$(GRADE_SUFFIX)/src
GRADE_DESIGN := build/tmx_top$(GRADE_SUFFIX)/design.json

include tools/tools.mk
-include model/model.mk
include $(wildcard flow/*/level.mk)

.PHONY: ci ci-function-top ci-function-port ci-early-top

CI_TARGETS := model-selftest ci-function-top ci-function-eco1 ci-function-1200 eco1-hazard hazard-1200 proof-queue-eco1 ci-function-port ci-port eq-port check-floorplan early-port ci-early-top

ci:
	python3 scripts/run_ci.py $(CI_TARGETS)

# FUNCTION
# The bench at both levels, and mutants and coverage at the top, where the bench
# drives all of the RTL, the partition's four copies included.
ci-function-top:
	signoff run signoff/tmx_top.toml --only lock,design,bench,mutants,coverage --out build/ci/function_top

ci-function-port:
	signoff run signoff/tmx_port.toml --only lock,design,bench --out build/ci/function_port

# EARLY SIGN-OFF OF THE TOP
# CI does not place the top, so its early run takes the synthesized netlist.
# The partition's paths are left out there, because its views come from its
# routed layout.
ci-early-top: $(TOP_NETLIST)
	signoff run signoff/tmx_top.toml --early $(TOP_NETLIST) --out build/ci/early_top

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ 2>/dev/null || sha256sum $* > $@

.PHONY: FORCE
FORCE:
