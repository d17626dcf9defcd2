# Revision 1.2 against revision 1.1, with every clock gate read as a load
# enable, and the proof that the words which gain a load are used only after it
EQUIV_WORK = build/equiv
EQUIV_UNITS = $(EQUIV_WORK)/units
EQUIV_THREADS ?= 4
EQUIV_CASE = tests/cases/equiv_gate_misses_load.patch
EQUIV_WORD_CASE = tests/cases/equiv_word_used_unloaded.patch

# These words took new data at every edge in revision 1.1 and load only after
# a read or a write in revision 1.2, so they cannot be matched register for
# register. Their gates are read as always open in the equivalence, and the
# unit proofs show that every use of a word comes in the cycle after a load.
# A macro model that holds its read data would cover the read words only,
# since the forwarding words load from the write stage and not from a macro.
EQUIV_OPEN_GATES = u_accum.g_bank[0].u_read_gate u_accum.g_bank[1].u_read_gate \
  u_accum.g_bank[0].u_newer_gate u_accum.g_bank[1].u_newer_gate \
  u_accum.g_bank[0].u_older_gate u_accum.g_bank[1].u_older_gate \
  u_mapport.g_word[0].u_word_gate u_mapport.g_word[1].u_word_gate
EQUIV_OPEN_WORDS = u_accum.read_word0 u_accum.read_word1 \
  u_accum.g_bank[0].newer_word0 u_accum.g_bank[0].newer_word1 u_accum.g_bank[1].newer_word0 u_accum.g_bank[1].newer_word1 \
  u_accum.g_bank[0].older_word0 u_accum.g_bank[0].older_word1 u_accum.g_bank[1].older_word0 u_accum.g_bank[1].older_word1 \
  u_mapport.macro_word

# Unit proofs and the checker bound into each unit
EQUIV_UNIT_CHECKERS = accum:accum_loads mapport:mapport_loads merge:merge_writes

.PHONY: rev12-equiv rev12-equiv-cases

# $(call equiv_netlist,DESIGN_JSON,TOP,EXTRA_FILES,OUTPUT,NAME,CONVERT_OPTIONS)
# elaborates one copy and reads its gates as load enables. scan_en is held
# low, since in shift mode every gate is open and the inserted chains set
# the function.
define equiv_netlist
files=$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)) || \
  { echo "EQUIV FAIL: cannot read $(1)"; exit 1; }; \
EQUIV_TOP=$(2) EQUIV_FILES="$$files $(3)" EQUIV_OUTPUT=$(4)_rtl.il \
  yosys -q -l $(4)_read.log -c scripts/equiv/read.tcl > /dev/null 2>&1 || \
  { echo "EQUIV FAIL: yosys cannot read $(2) of $(1), see $(4)_read.log"; exit 1; }; \
$(PYTHON) scripts/equiv/gates.py convert $(4)_rtl.il $(4).il --name $(5) --hold scan_en=0 \
  --report $(4)_gates.tsv $(6)
endef

# $(call equiv_prove,GATE_NETLIST,FOLDER[,GOLD_NETLIST,GOLD_LABEL,GATE_LABEL])
# proves the converted netlist of revision 1.2 (or the gate netlist given)
# equal to revision 1.1's (or the gold netlist given), register by register.
define equiv_prove
mkdir -p $(2); \
cp $(or $(3),$(EQUIV_WORK)/gold.il) $(2)/gold.il; \
if test $(1) != $(2)/gate.il; then cp $(1) $(2)/gate.il; fi; \
EQUIV_WORK=$(2) timeout 600 yosys -q -l $(2)/equiv.log -c scripts/equiv/equiv.tcl > /dev/null 2>&1; \
status=$$?; \
grep -aE '^ *Of those cells' $(2)/equiv.log | sed 's/^ */EQUIV equivalence: /'; \
grep -aE '^ *Unproven \$$equiv' $(2)/equiv.log | awk '{print $$4}' | sed 's/^\\//; s/_gold$$//' | sort | uniq -c | \
  sort -rn | head -n 8 | awk '{print "EQUIV unproven: " $$2 ", " $$1 " bits"}'; \
$(PYTHON) scripts/equiv/gates.py compare $(2)/gold_clean.il $(2)/gate_clean.il \
  --labels "$(or $(4),revision 1.1)" "$(or $(5),revision 1.2)" || status=1; \
if test $$status != 0 || ! grep -qaE 'Of those cells .* 0 are unproven' $(2)/equiv.log; then \
  echo "EQUIV FAIL: the equivalence is not proven, see $(2)/equiv.log"; exit 1; \
fi
endef

# $(call equiv_units,DESIGN_JSON,FOLDER) runs the unit proofs on one copy.
define equiv_units
mkdir -p $(2); \
for unit in $(EQUIV_UNIT_CHECKERS); do \
  name=$${unit%%:*}; checker=$${unit##*:}; \
  $(call equiv_netlist,$(1),tgm_$$name,scripts/equiv/$$checker.sv,$(2)/$${name},tgm_$$name,) || exit 1; \
done; \
EQUIV_UNITS=$(CURDIR)/$(2) sby -f -j $(EQUIV_THREADS) --prefix $(2)/loads scripts/equiv/loads.sby > $(2)/sby.log 2>&1; \
status=$$?; \
grep -aE 'DONE|failed assertion|failed cover' $(2)/sby.log | sed -E 's/^SBY +[0-9:]+ +/EQUIV units: /'; \
for unit in $(EQUIV_UNIT_CHECKERS); do \
  grep -qaE "\[$(2)/loads_$${unit%%:*}\] DONE \(PASS, rc=0\)" $(2)/sby.log || status=1; \
done; \
if test $$status != 0; then echo "EQUIV FAIL: a unit proof failed or did not finish, see $(2)/sby.log"; exit 1; fi
endef

$(EQUIV_WORK)/gold.il: $(REV11_WORK)/design.json scripts/equiv.mk scripts/equiv/read.tcl scripts/equiv/gates.py
	@mkdir -p $(EQUIV_WORK)
	@$(call equiv_netlist,$(REV11_WORK)/design.json,tgm,,$(EQUIV_WORK)/revision_1_1,gold,) && \
	  mv $(EQUIV_WORK)/revision_1_1.il $@

rev12-equiv: rev11-src rev12-src $(EQUIV_WORK)/gold.il
	@$(call equiv_netlist,$(REV12_WORK)/design.json,tgm,,$(EQUIV_WORK)/revision_1_2,gate, \
	  --open "$(EQUIV_OPEN_GATES)" --open-registers "$(EQUIV_OPEN_WORDS)")
	@$(call equiv_prove,$(EQUIV_WORK)/revision_1_2.il,$(EQUIV_WORK)/proof)
	@$(call equiv_units,$(REV12_WORK)/design.json,$(EQUIV_UNITS))
	@echo "EQUIV PASS: revision 1.2 equals revision 1.1 with its clock gates read as load enables"

# Planted faults on a copy of revision 1.2. A gate enable that misses the
# head's shift must fail the equivalence on the request queue, and a map word
# gate that misses the prior reads must fail the mapport proof, which the
# equivalence cannot see because it reads that gate as always open.
EQUIV_CASE_WORK = $(EQUIV_WORK)/cases

# $(call equiv_case_copy,NAME,PATCH)
define equiv_case_copy
rm -rf $(EQUIV_CASE_WORK)/$(1); \
mkdir -p $(EQUIV_CASE_WORK)/$(1); \
cp -r $(REV12_SRC) $(EQUIV_CASE_WORK)/$(1)/src; \
patch -d $(EQUIV_CASE_WORK)/$(1)/src -p1 -N --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$(2) \
  < /dev/null > $(EQUIV_CASE_WORK)/$(1)/patch.log 2>&1 || \
  { cat $(EQUIV_CASE_WORK)/$(1)/patch.log; echo "EQUIV case: $(2) does not apply"; exit 1; }; \
$(PYTHON) -c "$$rev11_design_json" $(EQUIV_CASE_WORK)/$(1)/src $(EQUIV_CASE_WORK)/$(1)/design.json
endef

rev12-equiv-cases: rev11-src rev12-src $(EQUIV_WORK)/gold.il
	@$(call equiv_case_copy,gate_misses_load,$(EQUIV_CASE))
	@work=$(EQUIV_CASE_WORK)/gate_misses_load; \
	$(call equiv_netlist,$$work/design.json,tgm,,$$work/gate,gate,--open "$(EQUIV_OPEN_GATES)") || exit 1; \
	grep -a 'u_mapport.u_head_gate' $$work/gate_gates.tsv | cut -f1-3 | sed 's/^/EQUIV case gate: /'; \
	( $(call equiv_prove,$$work/gate.il,$$work) ) > $$work/result.log 2>&1; status=$$?; \
	cat $$work/result.log; \
	if test $$status = 0; then echo "EQUIV case gate_misses_load: the planted fault was accepted"; exit 1; fi; \
	grep -qaE '^EQUIV unproven: u_mapport\.request, ' $$work/result.log && \
	  grep -qaE '^EQUIV registers: [0-9]+ bits matched' $$work/result.log || \
	  { echo "EQUIV case gate_misses_load: rejected for another reason"; exit 1; }; \
	echo "EQUIV case gate_misses_load rejected as expected"
	@$(call equiv_case_copy,word_used_unloaded,$(EQUIV_WORD_CASE))
	@work=$(EQUIV_CASE_WORK)/word_used_unloaded; \
	( $(call equiv_units,$$work/design.json,$$work/units) ) > $$work/result.log 2>&1; status=$$?; \
	cat $$work/result.log; \
	if test $$status = 0; then echo "EQUIV case word_used_unloaded: the planted fault was accepted"; exit 1; fi; \
	grep -qaE 'loads_mapport\] DONE \(FAIL' $$work/result.log && \
	  grep -qaE 'loads_accum\] DONE \(PASS' $$work/result.log && \
	  grep -qaE 'failed assertion tgm_mapport\..* at scripts/equiv/mapport_loads\.sv' $$work/result.log || \
	  { echo "EQUIV case word_used_unloaded: rejected for another reason"; exit 1; }; \
	echo "EQUIV case word_used_unloaded rejected as expected"

# Release 1.3 base against revision 1.2, gate for gate, since the base moves
# no clock gate. Only the revision field's tie cells are new. A planted change
# of the revision must fail it.
SPARE_EQUIV_CASE = tests/cases/equiv_spare_revision_changed.patch

.PHONY: spare-equiv spare-equiv-cases

$(EQUIV_WORK)/revision_1_2_gold.il: $(REV12_WORK)/design.json scripts/equiv.mk scripts/equiv/read.tcl scripts/equiv/gates.py
	@mkdir -p $(EQUIV_WORK)
	@$(call equiv_netlist,$(REV12_WORK)/design.json,tgm,,$(EQUIV_WORK)/revision_1_2_plain,gold,) && \
	  mv $(EQUIV_WORK)/revision_1_2_plain.il $@

spare-equiv: rev12-src spare-src $(EQUIV_WORK)/revision_1_2_gold.il
	@$(call equiv_netlist,$(SPARE_WORK)/design.json,tgm,,$(EQUIV_WORK)/spare_base,gate,)
	@$(call equiv_prove,$(EQUIV_WORK)/spare_base.il,$(EQUIV_WORK)/spare_proof,$(EQUIV_WORK)/revision_1_2_gold.il,revision 1.2,release 1.3 base)
	@echo "EQUIV PASS: the release 1.3 base equals revision 1.2"

spare-equiv-cases: rev12-src spare-src $(EQUIV_WORK)/revision_1_2_gold.il
	@work=$(EQUIV_CASE_WORK)/spare_revision_changed; \
	rm -rf $$work; mkdir -p $$work; cp -r $(SPARE_SRC) $$work/src; \
	patch -d $$work/src -p1 -N --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$(SPARE_EQUIV_CASE) \
	  < /dev/null > $$work/patch.log 2>&1 || \
	  { cat $$work/patch.log; echo "EQUIV case: $(SPARE_EQUIV_CASE) does not apply"; exit 1; }; \
	$(PYTHON) -c "$$rev11_design_json" $$work/src $$work/design.json; \
	$(call equiv_netlist,$$work/design.json,tgm,,$$work/gate,gate,) || exit 1; \
	( $(call equiv_prove,$$work/gate.il,$$work,$(EQUIV_WORK)/revision_1_2_gold.il,revision 1.2,release 1.3 base) ) \
	  > $$work/result.log 2>&1; status=$$?; \
	cat $$work/result.log; \
	if test $$status = 0; then echo "EQUIV case spare_revision_changed: the planted fault was accepted"; exit 1; fi; \
	grep -qaE '^EQUIV unproven: u_regs\.read_data, ' $$work/result.log || \
	  { echo "EQUIV case spare_revision_changed: rejected for another reason"; exit 1; }; \
	echo "EQUIV case spare_revision_changed rejected as expected"
