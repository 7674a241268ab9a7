# Equivalence of the placed partition with its RTL, by eqcheck
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in the
# real folder with every input one level below it.

EQUIVALENCE := $(SCAN)/equivalence
EQUIVALENCE_LIBS := $(SS_LIBS) $(SCAN_MACRO_LIBS)
EQUIVALENCE_WALL_S ?= 1200

.PHONY: ci-equivalence check-equivalence-selftest

# The placed database comes from ci-flow, which runs before this step.
ci-equivalence:
	test -f $(SCAN)/place.odb || { echo "no placed partition: $(SCAN)/place.odb"; exit 1; }
	rm -rf $(EQUIVALENCE)
	mkdir -p $(EQUIVALENCE)/in
	$(call pnr_script,scripts/write_netlist.tcl,DB=$(abspath $(SCAN)/place.odb) NETLIST=$(abspath $(EQUIVALENCE)/place.v)) \
	  > $(EQUIVALENCE)/netlist.log 2>&1 || { tail $(EQUIVALENCE)/netlist.log; exit 1; }
	python3 scripts/drop_ports.py $(EQUIVALENCE)/place.v $(EQUIVALENCE)/in/net.v scan_out
	gatesyn ref --top rxe_scan $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
	  --findings $(EQUIVALENCE)/findings.txt -o $(EQUIVALENCE)/in/ref.v $(abspath $(SCAN_SOURCES)) \
	  > $(EQUIVALENCE)/ref.log 2>&1 || { tail $(EQUIVALENCE)/ref.log; exit 1; }
	cp -r $(SCAN)/synth/hints $(EQUIVALENCE)/in/hints
	cp -r $(SCAN)/synth/stages $(EQUIVALENCE)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'rxe_scan'"; \
	  echo "verilog_design2_top: 'rxe_scan'"; \
	  echo "liberty_files:"; \
	  for lib in $(EQUIVALENCE_LIBS); do echo "  - '$$lib'"; done; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/hints', 'in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIVALENCE)/job.yaml
	cd $$(realpath $(EQUIVALENCE)) && eqcheck --config job.yaml > verdict.txt 2>&1; \
	  status=$$?; grep -h "Verdict" verdict.txt || tail -5 verdict.txt; exit $$status

# The same job on a copy whose first two-input AND is swapped for an OR must end in exit 1 (not equivalent).
check-equivalence-selftest:
	test -f $(EQUIVALENCE)/job.yaml || { echo "run make ci-equivalence first"; exit 1; }
	rm -rf $(EQUIVALENCE)-fault
	cp -r $(EQUIVALENCE) $(EQUIVALENCE)-fault
	sed -i '0,/AND2x2_ASAP7_75t_[LRS]*[LRS] /s//OR2x2_ASAP7_75t_R /' $(EQUIVALENCE)-fault/in/net.v
	! cmp -s $(EQUIVALENCE)/in/net.v $(EQUIVALENCE)-fault/in/net.v
	cd $$(realpath $(EQUIVALENCE)-fault) && eqcheck --config job.yaml > verdict.txt 2>&1; \
	  status=$$?; grep -h "Verdict" verdict.txt | cut -c1-200; \
	  if [ $$status -eq 1 ]; then echo "the swapped gate was found"; else echo "exit $$status, 1 expected"; exit 1; fi
