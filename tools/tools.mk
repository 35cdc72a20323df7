SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFASR* DHL* DLL*
SYNTH_REF = gatesyn ref

PNR = laypnr -threads $(THREADS) -exit

POPPY = poppy
SIM = poppy sim
# path delays and timing checks off, for zero-delay runs of a routed netlist: the kit's cell models
# hold only zero delays and zero limits, and with them on, two of the tile's line clock gates
# (ICGx2 and ICGx8DC on T12) made each scan shift take about 15 ms in place of 0.3 ms
SIM_NO_SPECIFY = -nospecify
VERILATOR = poppy verilate

EQUIV = eqcheck
EQUIV_JOB = tools/equiv.yaml

# equivalence of the stitched netlist of the continuous-integration flow with the RTL
# eqcheck refuses inputs in its working folder and paths through a link, so the job runs in the real
# build folder with its inputs one level below
EQUIV_DIR = $(realpath $(BUILD))/$(LEVEL)/equiv
EQUIV_LIBS = $(shell sed -n "s/^  - '\(.*\.lib.*\)'$$/\1/p" $(EQUIV_JOB))

equiv-ci: flow-ci
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_REF) --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1
	IN=$(BUILD)/$(LEVEL)/scan_stitch.odb OUT=$(EQUIV_DIR)/in/net.v REMOVE_PORTS='scan_out*' \
	  $(PNR) flow/equiv_netlist.tcl > $(EQUIV_DIR)/net.log 2>&1
	cp -r $(BUILD)/$(LEVEL)/hints $(EQUIV_DIR)/in/hints
	cp $(EQUIV_JOB) $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  grep -m1 "Verdict" equiv.log || tail -5 equiv.log; exit $$status
