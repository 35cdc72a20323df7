SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFASR* DHL* DLL*
SYNTH_REF = gatesyn ref

PNR = laypnr -threads $(THREADS) -exit

POPPY = poppy
SIM = poppy sim
VERILATOR = poppy verilate

EQUIV = eqcheck
EQUIV_JOB = tools/equiv.yaml
EQUIV_WALL = 1800

# equivalence of the stitched netlist of the continuous-integration flow with the RTL
EQUIV_DIR = $(realpath $(BUILD))/$(LEVEL)/equiv
EQUIV_LIBS = $(shell sed -n "s/^  - '\(.*\.lib.*\)'$$/\1/p" $(EQUIV_JOB))

equiv-ci: $(BUILD)/$(LEVEL)/ci.ok
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_REF) --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1
	sed -e 's/\(module $(TOP)\s*(.*\)scan_out\s*,/\1/' -e 's/^\s*output\s*\[1:0\]\s*scan_out\s*;//' \
	  $(BUILD)/$(LEVEL)/scan_stitch.v > $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/$(LEVEL)/hints $(EQUIV_DIR)/in/hints
	cp $(EQUIV_JOB) $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status
