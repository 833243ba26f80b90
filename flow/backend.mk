BACKEND_LEVELS := ccu_bank ccu_miss

# pinned thread counts of single stages, where they differ from THREADS
# The miss partition's ECO stage routes the whole block again, which took
# over two hours at four threads on route-3 and 79 minutes at eight on
# route-7's first run; it runs at twelve, always.
ccu_miss_eco_THREADS := 12
# Its first detailed route took 2 h 20 min at four threads (route-3), the
# longest stage ahead of the top's, so it runs at ten, as the top's does.
ccu_miss_route_THREADS := 10

# openroad stages after placement, each from the database of the one before
# each stage reads the level's settings and its own file of the level, if any
define backend_stage
build/$(1)/$(2).sha: build/$(1)/$(4).odb $(FLOW_LIB) flow/lib/run_$(3).tcl flow/$(1)/setup.tcl $(5) $(SDC_$(1)) flow-stamp
	$$(call stamp,$$@,build/$(1)/$(4).odb $(FLOW_LIB) flow/lib/run_$(3).tcl flow/$(1)/setup.tcl $(5) $(SDC_$(1)) $(wildcard constraints/$(1).sdc),$(or $($(1)_$(2)_THREADS),$(THREADS)))

build/$(1)/$(2).odb: build/$(1)/$(2).sha
	LEVEL=$(1) BUILD_DIR=build/$(1) THREADS=$(or $($(1)_$(2)_THREADS),$(THREADS)) SDC=$(SDC_$(1)) \
	  openroad -no_init -exit flow/lib/run_$(3).tcl > build/$(1)/$(2).log 2>&1 \
	  || { tail -20 build/$(1)/$(2).log; exit 1; }
	@head -3 build/$(1)/reports/$(2).txt 2>/dev/null || true

.PHONY: $(2)-$(1)
$(2)-$(1): build/$(1)/$(2).odb
endef

# the final stage also writes the netlist, the layout and the parasitics
define backend_outputs
build/$(1)/final.gds build/$(1)/final.v build/$(1)/final.spef: build/$(1)/final.odb
endef

# abstract views from the routed database, one corner a session, with no
# driving cell on clk
define backend_views
build/$(1)/views_final/$(1)_%.lib: build/$(1)/final.odb
	@mkdir -p build/$(1)/views_final
	CORNER=$$* TIMING_VIEWS=1 LEVEL=$(1) BUILD_DIR=build/$(1) THREADS=$(THREADS) SDC=$(SDC_$(1)) \
	  openroad -no_init -exit flow/lib/run_final.tcl > build/$(1)/views_final_$$*.log 2>&1 \
	  || { tail -20 build/$(1)/views_final_$$*.log; exit 1; }

build/$(1)/views_final/$(1).lef build/$(1)/views_final/$(1)_slow.latency: build/$(1)/views_final/$(1)_slow.lib

build/$(1)/views_final/$(1)_fast.latency: build/$(1)/views_final/$(1)_fast.lib

.PHONY: views_final-$(1)
views_final-$(1): build/$(1)/views_final/$(1).lef build/$(1)/views_final/$(1)_slow.lib \
  build/$(1)/views_final/$(1)_fast.lib build/$(1)/views_final/$(1)_typical.lib
endef

$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_stage,$(level),cts,cts,place,flow/$(level)/clock.tcl)))
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_stage,$(level),global_route,route,cts)))
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_stage,$(level),route,detail,global_route)))
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_stage,$(level),eco,eco,route,flow/$(level)/eco.tcl)))
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_stage,$(level),final,final,eco)))
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_outputs,$(level))))
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_views,$(level))))
