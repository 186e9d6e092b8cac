# =============================================================================
# bench.mk : testbench, mutants and continuous integration targets
# =============================================================================

SIGNOFF_CORES ?= 8

.PHONY: bench mutants cases-current ci

# -----------------------------------------------------------------------------
# Testbench on the RTL
# -----------------------------------------------------------------------------

bench:
	signoff run signoff/nettle_pse.toml --only lock,design,bench --out build/signoff-bench -j $(SIGNOFF_CORES)

mutants:
	signoff run signoff/nettle_pse.toml --only coverage,mutants --out build/signoff-mutants -j $(SIGNOFF_CORES)

# The committed cases must be what the model generates now.
cases-current: model
	git diff --exit-code --stat -- tests/cases

# -----------------------------------------------------------------------------
# Memory port enables
# -----------------------------------------------------------------------------

# The check of the memory ports reads the wrappers' pins inside the design,
# which the sign-off bench does not allow, so tb/port_check.sv is bound into
# the bench and built on its own, with the kit's SRAM models. The bench's own
# MEMORY_PORT_CHECK rules predate the skipped zero half of the code block and
# the ring writes kept to the time a search is accepted, so they are not
# built. port-check-bad runs the same build on five deliberately wrong
# designs that keep the results (tb/port_check.sv), and the check must fail
# on each.
PORT_CHECK_DIR   = build/port-check
PORT_CHECK_RUNS  = workload coh8 ncoh16 saturate
PORT_CHECK_BAD   = read_padding write_padding first_reads port_gate ring_idle
PORT_CHECK_RTL  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_MODELS      = $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                   $(SRAM_DIR)/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                   $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: port-check port-check-build port-check-bad
port-check-build:
	rm -rf $(PORT_CHECK_DIR) && mkdir -p $(PORT_CHECK_DIR)
	verilator --binary -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	    --x-initial unique --x-assign unique --top-module nettle_pse_tb --Mdir $(PORT_CHECK_DIR)/obj \
	    -o bench -Itb -Irtl $(SRAM_MODELS) tb/clock_gate_model.sv $(PORT_CHECK_RTL) tb/nettle_pse_tb.sv tb/port_check.sv \
	    > $(PORT_CHECK_DIR)/build.log 2>&1 || { tail -30 $(PORT_CHECK_DIR)/build.log; exit 1; }

port-check: port-check-build
	for run in $(PORT_CHECK_RUNS); do \
	    $(PORT_CHECK_DIR)/obj/bench +test=$$run > $(PORT_CHECK_DIR)/$$run.log 2>&1; \
	    grep -h "^port_check:\|^PORT FAIL" $(PORT_CHECK_DIR)/$$run.log | head -n 6; \
	    grep -q "BENCH PASS" $(PORT_CHECK_DIR)/$$run.log && grep -q "^PASS port_check" $(PORT_CHECK_DIR)/$$run.log \
	        || { tail -5 $(PORT_CHECK_DIR)/$$run.log; echo "FAIL port_check $$run"; exit 1; }; \
	    echo "port_check $$run passed"; \
	done

# on the build of port-check, which must exist
port-check-bad:
	test -x $(PORT_CHECK_DIR)/obj/bench || { echo "FAIL port_check_bad no build in $(PORT_CHECK_DIR)"; exit 1; }
	for bad in $(PORT_CHECK_BAD); do \
	    log=$(PORT_CHECK_DIR)/workload-$$bad.log; \
	    $(PORT_CHECK_DIR)/obj/bench +test=workload +port_check_bad=$$bad > $$log 2>&1; \
	    grep -h "^PORT FAIL" $$log | head -n 2; \
	    grep -q "BENCH PASS" $$log && grep -q "^FAIL port_check" $$log \
	        || { tail -5 $$log; echo "FAIL port_check_bad $$bad was not caught"; exit 1; }; \
	    echo "port_check_bad $$bad caught"; \
	done

# -----------------------------------------------------------------------------
# Clock gate enables
# -----------------------------------------------------------------------------

# Each clock gate added for release 1.3 must be open in exactly the cycles in
# which its register group loads, and each register that no longer follows
# its input in every cycle must still hold that input where it is read. The
# regated modules must also match their copies from before the gates, port by
# port. tb/gate_check.sv probes the design from around the bench, so it is
# built on its own with GATE_CHECK. GATE_CHECK_BAD=1 builds a design whose perf
# gate never closes and GATE_CHECK_BAD=2 one whose state gate misses its TAIL
# term, and the check must fail on both.
GATE_CHECK_DIR    = build/gate-check$(if $(GATE_CHECK_BAD),-bad$(GATE_CHECK_BAD))
GATE_CHECK_RUNS   = workload coh1 coh8 ncoh16 saturate twosearch ahb overrun fabric_reset compute_reset \
                    both_resets reset_after_accept
GATE_CHECK_JOBS   = 2
GATE_CHECK_FAULTS = $(if $(filter 1,$(GATE_CHECK_BAD)),-DGATE_CHECK_OPEN)$(if $(filter 2,$(GATE_CHECK_BAD)),-DGATE_CHECK_EARLY)

.PHONY: gate-check
gate-check:
	rm -rf $(GATE_CHECK_DIR) && mkdir -p $(GATE_CHECK_DIR)
	verilator --binary -j $(GATE_CHECK_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DGATE_CHECK $(GATE_CHECK_FAULTS) \
	    --x-initial unique --x-assign unique --top-module gate_check_tb --Mdir $(GATE_CHECK_DIR)/obj \
	    -o bench -Itb -Irtl $(SRAM_MODELS) tb/clock_gate_model.sv $(PORT_CHECK_RTL) tb/nettle_pse_tb.sv \
	    tb/gate_reference.sv tb/gate_check.sv > $(GATE_CHECK_DIR)/build.log 2>&1 || { tail -30 $(GATE_CHECK_DIR)/build.log; exit 1; }
	for run in $(GATE_CHECK_RUNS); do \
	    $(GATE_CHECK_DIR)/obj/bench +test=$$run > $(GATE_CHECK_DIR)/$$run.log 2>&1; \
	    grep -q "BENCH PASS" $(GATE_CHECK_DIR)/$$run.log && grep -q "^PASS gate_check" $(GATE_CHECK_DIR)/$$run.log \
	        || { grep -h "GATE FAIL\|BENCH FAIL\|gate_check" $(GATE_CHECK_DIR)/$$run.log | head -n 12; \
	             echo "FAIL gate_check $$run"; exit 1; }; \
	    echo "$$run: $$(grep -h '^PASS gate_check' $(GATE_CHECK_DIR)/$$run.log)"; \
	done

# -----------------------------------------------------------------------------
# Operand holds and engine clock
# -----------------------------------------------------------------------------

# The check probes the isolated multiplier operands and the engine clock gate
# inside the design, so it is built on its own like the port check, with its
# monitor bound into the testbench. The check must fail with
# ISOLATION_BAD=operands or ISOLATION_BAD=engine, which force those enables
# high, and with ISOLATION_BAD=drain and test=overrun, which stops the engine
# clock with busy and leaves an aborted pass undrained.
ISOLATION_DIR     = build/isolation-check
ISOLATION_RUNS    = workload overrun compute_reset twosearch
ISOLATION_BAD    ?=
ISOLATION_DEFINES = $(if $(filter operands,$(ISOLATION_BAD)),-DISOLATION_FORCE_OPERANDS) \
                    $(if $(filter engine,$(ISOLATION_BAD)),-DISOLATION_FORCE_ENGINE) \
                    $(if $(filter drain,$(ISOLATION_BAD)),-DISOLATION_FORCE_NO_DRAIN)

.PHONY: isolation-check
isolation-check:
	rm -rf $(ISOLATION_DIR) && mkdir -p $(ISOLATION_DIR)
	verilator --binary -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= $(ISOLATION_DEFINES) \
	    --x-initial unique --x-assign unique --top-module nettle_pse_tb --Mdir $(ISOLATION_DIR)/obj \
	    -o bench -Itb -Irtl $(SRAM_MODELS) tb/clock_gate_model.sv $(PORT_CHECK_RTL) tb/nettle_pse_tb.sv tb/isolation_check.sv \
	    > $(ISOLATION_DIR)/build.log 2>&1 || { tail -30 $(ISOLATION_DIR)/build.log; exit 1; }
	for run in $(ISOLATION_RUNS); do \
	    $(ISOLATION_DIR)/obj/bench +test=$$run > $(ISOLATION_DIR)/$$run.log 2>&1; \
	    grep -h "^isolation:\|^ISOLATION FAIL" $(ISOLATION_DIR)/$$run.log; \
	    grep -q "BENCH PASS" $(ISOLATION_DIR)/$$run.log && grep -q "^ISOLATION PASS" $(ISOLATION_DIR)/$$run.log \
	        || { tail -5 $(ISOLATION_DIR)/$$run.log; echo "FAIL isolation_check $$run"; exit 1; }; \
	    echo "isolation_check $$run passed"; \
	done

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The 138.24 MHz grade's flow runs as far as the 117.5 MHz grade's, beside
# it, with its early sign-off and floorplan check, and its status is read at
# the end.
.PHONY: ci-grade
ci: cases-current
	mkdir -p build
	{ $(MAKE) --no-print-directory ci-grade GRADE=138 > build/ci-138.log 2>&1; echo $$? > build/ci-138.status; } & \
	{ signoff run signoff/nettle_pse.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j $(SIGNOFF_CORES) \
	      && $(MAKE) --no-print-directory ci-flow \
	      && $(MAKE) --no-print-directory equiv \
	      && $(MAKE) --no-print-directory early \
	      && $(MAKE) --no-print-directory check-floorplan \
	      && $(MAKE) --no-print-directory port-check \
	      && $(MAKE) --no-print-directory fill-scripts-check; echo $$? > build/ci-main.status; }; wait
	grep -E "^(Check|FAIL|PASS|SIGNOFF)" build/ci-138.log
	exit $$(( $$(cat build/ci-main.status) | $$(cat build/ci-138.status) ))

ci-grade:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan

# -----------------------------------------------------------------------------
# Proofs of the start crossing
# -----------------------------------------------------------------------------

# The unobservable mutants of earlier draws, the start handshake at fixed and
# free clock ratios, and cases to reach. short_reset holds the compute reset
# for a single edge, which the refusal of release 1.2 also survives. Every
# task must end with status 0, its expected result.
PROOF_DIR  = $(abspath build/proofs)
PROOF_JOBS = 4

.PHONY: proofs
proofs:
	rm -rf $(PROOF_DIR) && mkdir -p $(PROOF_DIR)
	sed 's|^\.\./rtl/|$(abspath rtl)/|; s|^cfg_cdc_proof\.sv$$|$(abspath tb/cfg_cdc_proof.sv)|; s|^butterfly_proof\.sv$$|$(abspath tb/butterfly_proof.sv)|; s|^ratio: sync_2ff_formal\.sv$$|ratio: $(abspath tb/sync_2ff_formal.sv)|' \
	    tb/cfg_cdc_proof.sby > $(PROOF_DIR)/cfg_cdc_proof.sby
	cd $(PROOF_DIR) && tasks="$$(sby --dumptasks cfg_cdc_proof.sby)"; \
	    sby -j $(PROOF_JOBS) -f cfg_cdc_proof.sby $$tasks > sby.log 2>&1; status=0; \
	    for task in $$tasks; do \
	        result=$$(grep -hs "DONE (" cfg_cdc_proof_$$task/logfile.txt | tail -n 1 | sed 's/.*DONE (\(.*\)).*/\1/'); \
	        echo "$$task $${result:-MISSING}"; case "$$result" in *"rc=0"*) ;; *) status=1 ;; esac; \
	    done; exit $$status
