# Place and route with laypnr

PNR := laypnr -exit -no_splash -threads $(THREADS)

# Stop at a constraint that matches nothing or at a setting the tool would
# guess. Placement runs without it, because its end checks judge pulse
# widths on the ideal clock before the tree is built.
PNR_STRICT := --no-guess

# Run one layout script with its log: $(call run_pnr,script,log[,strict])
PNR_HOOKS := tools/pnr_hooks.tcl

define run_pnr
	$(LAYOUT_ENV) PNR_HOOKS=$(PNR_HOOKS) $(PNR) $(if $(3),$(PNR_STRICT)) -log $(2) $(1)
endef
