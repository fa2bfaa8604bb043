ROUTE_DIR := $(ROOT)/build/route
ROUTE_THREADS := 8
ROUTE_OPENROAD := openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit
ROUTE_ENV := FLOW_DIR=$(ROUTE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(ROUTE_THREADS)
BACKEND := flow/backend.tcl $(COMMON)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

.PHONY: cts route eco hold finish gds backend clock-report signoff-route views

# CONTENT STAMPS
$(ROUTE_DIR)/cts.sum: $(FLOW_DIR)/placed.odb flow/cts.tcl flow/clock_edit.tcl flow/estimate_rc.tcl scripts/clock_report.tcl $(BACKEND) FORCE
$(ROUTE_DIR)/route.sum: $(ROUTE_DIR)/cts.odb flow/route.tcl flow/estimate_rc.tcl $(BACKEND) FORCE
$(ROUTE_DIR)/eco.sum: $(ROUTE_DIR)/route.odb $(ROUTE_DIR)/route.spef flow/eco.tcl flow/eco_repair.tcl flow/clock_edit.tcl flow/lvt_swap.tcl \
  flow/hold_recovery.tcl flow/boundary_pins.tcl flow/routed_stage.tcl scripts/clock_report.tcl $(BACKEND) FORCE
$(ROUTE_DIR)/hold.sum: $(ROUTE_DIR)/eco.odb $(ROUTE_DIR)/eco.spef flow/eco_hold.tcl flow/eco_repair.tcl flow/boundary_pins.tcl \
  flow/routed_stage.tcl $(BACKEND) FORCE
$(ROUTE_DIR)/finish.sum: $(ROUTE_DIR)/hold.odb $(ROUTE_DIR)/hold.spef flow/finish.tcl flow/lvt_swap.tcl flow/routed_stage.tcl scripts/clock_report.tcl $(BACKEND) FORCE
$(ROUTE_DIR)/gds.sum: $(ROUTE_DIR)/final.odb flow/gds.py FORCE

$(ROUTE_DIR)/%.sum:
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# STAGES
# The tree starts from a copy of the placed database and its chain list, so
# that placement can be rerun meanwhile.
$(ROUTE_DIR)/cts.odb: $(ROUTE_DIR)/cts.sum
	mkdir -p $(ROUTE_DIR)/logs
	cp $(FLOW_DIR)/placed.odb $(ROUTE_DIR)/placed.odb
	cp $(FLOW_DIR)/scan_chains.tsv $(ROUTE_DIR)/scan_chains.tsv
	rm -f $(ROUTE_DIR)/figures.tsv
	$(ROUTE_ENV) $(ROUTE_OPENROAD) flow/cts.tcl 2>&1 | tee $(ROUTE_DIR)/logs/cts.log

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/route.sum
	$(ROUTE_ENV) $(ROUTE_OPENROAD) flow/route.tcl 2>&1 | tee $(ROUTE_DIR)/logs/route.log

# The route stage extracts its SPEF after saving the database.
$(ROUTE_DIR)/route.spef: $(ROUTE_DIR)/route.odb
	test -f $@

# Clock balance, LVT swaps and hold buffers on the routed database, with the
# touched nets routed again. It reads the route stage's SPEF, because extracting again
# rewrites the routed wires.
$(ROUTE_DIR)/eco.odb: $(ROUTE_DIR)/eco.sum
	$(ROUTE_ENV) $(ROUTE_OPENROAD) flow/eco.tcl 2>&1 | tee $(ROUTE_DIR)/logs/eco.log

# The ECO stage extracts its SPEF after saving the database.
$(ROUTE_DIR)/eco.spef: $(ROUTE_DIR)/eco.odb
	test -f $@

# Hold on the ECO's extracted parasitics, with the nets it touches routed again.
$(ROUTE_DIR)/hold.odb: $(ROUTE_DIR)/hold.sum
	$(ROUTE_ENV) $(ROUTE_OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(ROUTE_DIR)/logs/hold.log

$(ROUTE_DIR)/hold.spef: $(ROUTE_DIR)/hold.odb
	test -f $@

$(ROUTE_DIR)/final.odb: $(ROUTE_DIR)/finish.sum
	$(ROUTE_ENV) $(ROUTE_OPENROAD) flow/finish.tcl 2>&1 | tee $(ROUTE_DIR)/logs/finish.log

# The fakeram macros ship without GDS and stay empty cells, as in the stock flow.
$(ROUTE_DIR)/final.gds: $(ROUTE_DIR)/gds.sum
	$(PYTHON_EXE) flow/gds.py --def $(ROUTE_DIR)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) --gds $(KIT_GDS) --top teq --black-box 'fakeram7_2048x39' \
	  --png $(ROUTE_DIR)/final.png --out $@ 2>&1 | tee $(ROUTE_DIR)/logs/gds.log

cts: $(ROUTE_DIR)/cts.odb
route: $(ROUTE_DIR)/route.odb
eco: $(ROUTE_DIR)/eco.odb
hold: $(ROUTE_DIR)/hold.odb
finish: $(ROUTE_DIR)/final.odb
gds: $(ROUTE_DIR)/final.gds
backend: gds

# CLOCK REPORT
# One session a corner, on the extracted parasitics of the final database.
clock-report: $(ROUTE_DIR)/final.odb
	for corner in slow fast; do \
	  DATABASE=$(ROUTE_DIR)/final.odb SPEF=$(ROUTE_DIR)/final.spef CORNER=$$corner \
	  REPORT=$(ROUTE_DIR)/clock_$$corner.rpt $(ROUTE_OPENROAD) scripts/clock_report.tcl; \
	done

# SIGN-OFF ON THE ROUTED BLOCK
signoff-route: $(ROUTE_DIR)/final.gds
	sed -e 's|^synth = .*|synth = "build/flow/synth.v"|' \
	  -e 's|^odb = .*|odb = "build/route/final.odb"|' \
	  -e 's|^gds = .*|gds = "build/route/final.gds"|' signoff/teq.toml > $(ROUTE_DIR)/teq_route.toml
	signoff run $(ROUTE_DIR)/teq_route.toml --only timing,layout --out $(ROUTE_DIR)/signoff

# HAND-OFF VIEWS
# GDS, LEF, netlist and SPEF from one session, the SDC of each mode and the
# Liberty model of each corner from sessions of their own.
VIEWS_DIR := $(ROOT)/build/views
VIEWS_WORK := $(ROOT)/build/views-work
VIEWS_ENV := VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) FLOW_DIR=$(ROUTE_DIR) PLATFORM_DIR=$(PLATFORM_DIR)
VIEWS_OPENROAD := openroad -no_init -no_splash -threads 2 -exit

.PHONY: check-views compare-model

views: $(ROUTE_DIR)/final.gds
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	for view in layout func shift slews-ss ss slews-tt tt slews-ff ff; do \
	  VIEW=$$view $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_WORK)/$$view.log; \
	done
	for corner in ss tt ff; do \
	  python3 scripts/derate_model.py $(VIEWS_WORK)/teq_$$corner.model.lib $(VIEWS_WORK)/teq_$$corner \
	    $(VIEWS_DIR)/teq_$$corner.lib --corner $${corner^^}; \
	done
	cp scripts/make_platform.sh $(VIEWS_DIR)/

check-views:
	bash scripts/check_views.sh $(VIEWS_DIR)

compare-model:
	bash scripts/compare_model.sh $(VIEWS_DIR)
