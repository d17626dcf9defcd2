# The bench at two and three solver units
# The sign-off bench runs tgm as it stands, at SOLVER_MACS = 1, and may not
# override a parameter. Each unit count gets a copy of the working sources
# whose tgm takes that count as its default, and the same bench through the
# sign-off command. The workload run reads the count back from INFO.
MACS_BENCH_WORK = build/macs
MACS_BENCH_UNITS = 2 3
MACS_BENCH_CONFIG = signoff/tgm_macs.toml
MACS_BENCH_DEFAULT = ^  parameter int SOLVER_MACS = 1$$

.PHONY: macs-bench $(addprefix macs-bench-,$(MACS_BENCH_UNITS)) macs-bench-case

macs-bench: $(addprefix macs-bench-,$(MACS_BENCH_UNITS))

# $(call macs_copy,FOLDER,UNITS) copies the sources to FOLDER and sets the
# default of SOLVER_MACS in its tgm to UNITS.
define macs_copy
rm -rf $(1); \
mkdir -p $(1)/src; \
cp -r rtl model tb design.json $(1)/src/; \
count=$$(grep -c '$(MACS_BENCH_DEFAULT)' $(1)/src/rtl/tgm.sv); \
test "$$count" = 1 || { echo "MACS FAIL: rtl/tgm.sv has $$count lines 'parameter int SOLVER_MACS = 1', not 1"; exit 1; }; \
sed -i 's/$(MACS_BENCH_DEFAULT)/  parameter int SOLVER_MACS = $(2)/' $(1)/src/rtl/tgm.sv; \
$(PYTHON) -c "$$rev11_design_json" $(1)/src $(1)/design.json
endef

# $(call macs_units_read,REPORT,UNITS) requires the workload run's INFO
# read-back in REPORT to give UNITS.
define macs_units_read
$(PYTHON) -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
  read = figures.get("bench_solver_macs"); \
  sys.exit(0 if read == float(sys.argv[2]) else "MACS FAIL: the bench read %s solver units from INFO, not %s" % (read, sys.argv[2]))' $(1) $(2) && \
echo "MACS bench read $(2) solver units from INFO"
endef

$(addprefix macs-bench-,$(MACS_BENCH_UNITS)): macs-bench-%:
	@$(call macs_copy,$(MACS_BENCH_WORK)/$*,$*)
	$(SIGNOFF) run $(MACS_BENCH_CONFIG) -D units=$* --only lock,design,bench --out build/signoff-macs$*
	@$(call macs_units_read,build/signoff-macs$*/report.json,$*)

# Planted fault: the solver takes the two-unit schedule at three units. The
# bench at three units must fail on runs that signoff/pending does not list.
MACS_BENCH_CASE = solver_start_two_at_three

macs-bench-case:
	@$(call macs_copy,$(MACS_BENCH_WORK)/case,3); \
	patch -d $(MACS_BENCH_WORK)/case/src -p1 -N --fuzz=0 --no-backup-if-mismatch \
	  -i $(CURDIR)/tests/cases/$(MACS_BENCH_CASE).patch < /dev/null > $(MACS_BENCH_WORK)/case/patch.log 2>&1 || \
	  { cat $(MACS_BENCH_WORK)/case/patch.log; echo "MACS case: the patch does not apply"; exit 1; }
	@$(SIGNOFF) run $(MACS_BENCH_CONFIG) -D units=case --only lock,design,bench --out build/signoff-macs-case \
	  > $(MACS_BENCH_WORK)/case/signoff.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|ERROR) |^SIGNOFF' $(MACS_BENCH_WORK)/case/signoff.log; \
	if test $$status != 1 || ! grep -q '^FAIL  bench' $(MACS_BENCH_WORK)/case/signoff.log; then \
	  echo "MACS case $(MACS_BENCH_CASE): the bench did not fail"; exit 1; fi; \
	echo "MACS case $(MACS_BENCH_CASE) failed the bench as expected"
