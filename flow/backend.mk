ROUTE_DIR := $(ROOT)/build/route
ROUTE_THREADS := 8
ROUTE_OPENROAD := openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit
ROUTE_ENV := FLOW_DIR=$(ROUTE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(ROUTE_THREADS)
BACKEND := flow/backend.tcl $(COMMON)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

.PHONY: cts route eco finish gds backend clock-report signoff-route views

# CONTENT STAMPS
$(ROUTE_DIR)/cts.sum: $(FLOW_DIR)/placed.odb flow/cts.tcl scripts/clock_report.tcl $(BACKEND) FORCE
$(ROUTE_DIR)/route.sum: $(ROUTE_DIR)/cts.odb flow/route.tcl $(BACKEND) FORCE
$(ROUTE_DIR)/eco.sum: $(ROUTE_DIR)/route.odb flow/eco.tcl $(BACKEND) FORCE
$(ROUTE_DIR)/finish.sum: $(ROUTE_DIR)/eco.odb flow/finish.tcl scripts/clock_report.tcl $(BACKEND) FORCE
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

# The last misses are mended on the extracted parasitics of the routed
# database, and the touched nets are routed again.
$(ROUTE_DIR)/eco.odb: $(ROUTE_DIR)/eco.sum
	$(ROUTE_ENV) $(ROUTE_OPENROAD) flow/eco.tcl 2>&1 | tee $(ROUTE_DIR)/logs/eco.log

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
# LEF, netlist, SPEF and GDS from one session, then a Liberty model and a
# resolved SDC for each corner from a session of its own.
VIEWS_DIR := $(ROOT)/build/views

views: $(ROUTE_DIR)/final.gds
	for corner in none slow fast; do \
	  CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) $(ROUTE_ENV) $(ROUTE_OPENROAD) flow/views.tcl 2>&1 | \
	    tee $(VIEWS_DIR)-$$corner.log; \
	done
