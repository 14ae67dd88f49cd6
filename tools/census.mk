# Placed cells by kind, and the top's scan hops

CENSUS_STAGES := 4_3_place 5_cts 6_1_global_route final

.PHONY: census test-count-placed
census: census-bin_lane census-caribou_bin

# List each stage's database with the router's shell, then count the listings
# The databases are read as they stand: a missing stage fails, and nothing is rebuilt.
census-%:
	@mkdir -p $(BUILD)/$*/layout/census
	@for stage in $(CENSUS_STAGES); do \
	  odb=$(BUILD)/$*/layout/$$stage.odb; \
	  test -s $$odb || { echo "census: $$odb is missing"; exit 1; }; \
	  echo "census: $* $$stage"; \
	  PLACED_ODB=$$odb PLACED_LISTING=$(BUILD)/$*/layout/census/$$stage.tsv \
	    laypnr -threads $(THREADS) -exit scripts/placed_cells.tcl > $(BUILD)/$*/layout/census/$$stage.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/layout/census/$$stage.log; exit 1; }; \
	done
	@python3 scripts/count_placed.py --level $* --netlist $(LAYOUT_NETLIST_$*) \
	  $(foreach stage,$(CENSUS_STAGES),--listing $(BUILD)/$*/layout/census/$(stage).tsv) \
	  > $(BUILD)/$*/layout/census/cells.rst
	@cat $(BUILD)/$*/layout/census/cells.rst

# List the top's scan hops after the tree and after global route, and sort them by clock branch
.PHONY: scan-hops
scan-hops:
	@mkdir -p $(BUILD)/caribou_bin/layout/census
	@for stage in 5_cts 6_1_global_route; do \
	  test -s $(BUILD)/caribou_bin/layout/$$stage.odb || { echo "scan-hops: $$stage.odb is missing"; exit 1; }; \
	  echo "scan-hops: $$stage"; \
	  $(call LAYOUT_ENV,caribou_bin) HOPS_STAGE=$$stage HOPS_CHAINS=$(BUILD)/caribou_bin/layout/scan_chains.json \
	    HOPS_LISTING=$(BUILD)/caribou_bin/layout/census/hops_$$stage.tsv \
	    laypnr -threads $(THREADS) -exit scripts/scan_hops.tcl > $(BUILD)/caribou_bin/layout/census/hops_$$stage.log 2>&1 \
	    || { tail -20 $(BUILD)/caribou_bin/layout/census/hops_$$stage.log; exit 1; }; \
	done
	@python3 scripts/scan_hop_table.py --title "caribou_bin scan hops" \
	  --before $(BUILD)/caribou_bin/layout/census/hops_5_cts.tsv \
	  --after $(BUILD)/caribou_bin/layout/census/hops_6_1_global_route.tsv
