# EQUIVALENCE: eqcheck against a reference from gatesyn
# The stitch drives scan_out from the chains, so the scan outputs leave both the reference and a copy of the
# netlist, and scan_en and test_mode are held low. With three clocks the job needs control_rule off, which
# leaves glitches and crossings unchecked. eqcheck refuses links and inputs in its working folder, so it runs
# in the real folder with its inputs in in/. Any exit but 0 fails, 2 (no answer) too.
EQUIV_TOOL := eqcheck
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 1200
EQUIV_JOB = tools/equiv_job.yaml
EQUIV_LIBERTY = $(CELL_LIBERTY) $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_slow.lib
EQUIV_SCAN_OUTPUT = scan_out

equiv_comma := ,
equiv_quoted = $(subst ' ','$(equiv_comma) ',$(strip $(foreach path,$(1),'$(realpath $(path))')))

define EQUIVALENCE
rm -rf $(EQUIV_DIR)
mkdir -p $(EQUIV_DIR)/in
$(SYNTH_TOOL) ref --top $(DESIGN) -G UNPACK_SOURCES=$(UNPACK_SOURCES) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
  --threads $(EQUIV_THREADS) --remove-port $(EQUIV_SCAN_OUTPUT) --findings $(EQUIV_DIR)/in/reference.findings \
  -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
  || (tail -20 $(EQUIV_DIR)/reference.log; exit 1)
sed -E -e '/^ +$(EQUIV_SCAN_OUTPUT),$$/d' \
  -e 's/^ output (\[[0-9]+:[0-9]+\] )?$(EQUIV_SCAN_OUTPUT);$$/ wire \1$(EQUIV_SCAN_OUTPUT);/' \
  $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v
sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBERTY@|$(call equiv_quoted,$(EQUIV_LIBERTY))|" \
  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out; \
  echo "equivalence of $(EQUIV_NETLIST): exit $$status"; exit $$status
endef

# FINAL NETLIST: eqcheck against the netlist of the CI stage
# Both netlists hold the same registers and scan chains, so the job pairs registers by name and holds no input:
# scan_en, test_mode and scan_out take part. cloned_gates: allow pairs each copy of a regional gate with its
# original, and the copy's CLK, GATE and SCE become compare points; it assumes only that the copy's latch powers
# up as the original's does. A copy on another input ends as exit 2 with the copy among the suspects.
EQUIV_FINAL_JOB = tools/equiv_final_job.yaml

define EQUIVALENCE_FINAL
rm -rf $(EQUIV_FINAL_DIR)
mkdir -p $(EQUIV_FINAL_DIR)/in
cp $(EQUIV_FINAL_GOLDEN) $(EQUIV_FINAL_DIR)/in/stage.v
cp $(EQUIV_FINAL_NETLIST) $(EQUIV_FINAL_DIR)/in/final.v
sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBERTY@|$(call equiv_quoted,$(EQUIV_LIBERTY))|" \
  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" $(EQUIV_FINAL_JOB) > $(EQUIV_FINAL_DIR)/job.yaml
cd "$$(realpath $(EQUIV_FINAL_DIR))" && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  grep -h -E "Verdict|diagnosis" eqcheck.out || tail -20 eqcheck.out; \
  sed -n 's/.*"clones": *\([0-9]*\).*/clock gate copies paired with their originals: \1/p' report.json; \
  echo "equivalence of $(EQUIV_FINAL_NETLIST) with $(EQUIV_FINAL_GOLDEN): exit $$status"; exit $$status
endef
