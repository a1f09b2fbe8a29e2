# The 1.2 GHz grade: the bank from rtl/ and the slice from ECO 1's patched
# copy, with the flow's own rules in folders of their own
G1200_BUILD = build/g1200
G1200_SLICE_BUILD ?= $(G1200_BUILD)/frc_slice
G1200_MAKE = $(MAKE) --no-print-directory GRADE=1200 BANK_BUILD=$(G1200_BUILD)/frc_bank \
  SLICE_BUILD=$(G1200_SLICE_BUILD) SLICE_RTL="$(ECO1_RTL)" \
  BANK_VIEWS_DIR=views/frc_bank_1200 SLICE_VIEWS_DIR=views/frc_slice_1200 \
  SLICE_BANK_VIEW=views/frc_bank_1200/frc_bank_slow.lib BANK_SIGNOFF=frc_bank_1200 SLICE_SIGNOFF=frc_slice_1200 \
  FINAL_BUILD=$(G1200_BUILD)/checks REVIEW_BUILD=$(G1200_BUILD)/review FLAT_BUILD=$(G1200_BUILD)/flat \
  RESET_BUILD=$(G1200_BUILD)/reset SCAN_BUILD=$(G1200_BUILD)/scan HANDOFF_DIR=$(G1200_BUILD)/handoff \
  HANDOFF_WORK=$(G1200_BUILD)/handoff_work

# any rule of the flow, run for the grade: make g1200-place-bank
g1200-%: $(ECO1_DESIGN)
	$(G1200_MAKE) $*

# the levels' design descriptions at the grade's period, which the bench
# and the power workload run at
G1200_DESIGNS = $(G1200_BUILD)/frc_bank.json $(G1200_BUILD)/frc_slice.json

$(G1200_BUILD)/frc_bank.json: designs/frc_bank.json scripts/grade_design.py
	mkdir -p $(dir $@)
	python3 scripts/grade_design.py $< 0.833 > $@

$(G1200_BUILD)/frc_slice.json: $(ECO1_DESIGN) scripts/grade_design.py
	mkdir -p $(dir $@)
	python3 scripts/grade_design.py $< 0.833 > $@

# the grade's configurations against the locked limits, and each level's
# constraints on its synthesized netlist, as CI runs them; the design check
# goes with the lock, since a run that finds no lock to compare judges
# nothing and fails
.PHONY: signoff-lock-1200 signoff-early-bank-1200 signoff-early-slice-1200
signoff-lock-1200: $(G1200_DESIGNS)
	signoff run signoff/frc_bank_1200.toml --only lock,design --out build/signoff/frc_bank_1200-lock
	signoff run signoff/frc_slice_1200.toml --only lock,design --out build/signoff/frc_slice_1200-lock

signoff-early-bank-1200 signoff-early-slice-1200: signoff-early-%-1200: $(G1200_DESIGNS)
	$(G1200_MAKE) synth-$*
	signoff run signoff/frc_$*_1200.toml --early $(G1200_BUILD)/frc_$*/synth/frc_$*.v

# Whole sign-off of the grade, after the 1.06 GHz levels: the bank,
# then the slice that reads the bank's verdict, the project's checks on the
# grade's layouts and its hand-off set
.PHONY: signoff-1200 signoff-bank-1200 signoff-slice-1200 project-checks-1200 handoff-1200
signoff-1200: signoff-bank-1200 signoff-slice-1200 project-checks-1200 handoff-1200

signoff-bank-1200: $(G1200_DESIGNS)
	$(G1200_MAKE) final-bank handoff-bank
	signoff run signoff/frc_bank_1200.toml --out build/signoff/frc_bank_1200 $(SIGNOFF_ARGS)

signoff-slice-1200: signoff-bank-1200
	$(G1200_MAKE) final-slice handoff-slice
	signoff run signoff/frc_slice_1200.toml --out build/signoff/frc_slice_1200 $(SIGNOFF_ARGS)

project-checks-1200: $(ECO1_DESIGN)
	$(G1200_MAKE) -k $(PROJECT_CHECKS) reset-x check-layout-bank check-layout-slice
	$(MAKE) --no-print-directory pins-1200 pins-1200-bad

# The grade's signal pins are the 1.06 GHz slice's, shape for shape; the check must
# fail on a copy of that LEF with the clock pin moved.
G1200_SLICE_LEF = $(G1200_BUILD)/frc_slice/abstract/frc_slice.lef
.PHONY: pins-1200 pins-1200-bad
pins-1200:
	test -s $(G1200_SLICE_LEF)
	python3 scripts/lef_pins.py views/frc_slice/frc_slice.lef $(G1200_SLICE_LEF)

pins-1200-bad:
	mkdir -p $(G1200_BUILD)/bad
	sed -f tests/cases/lef_move_pin.sed views/frc_slice/frc_slice.lef > $(G1200_BUILD)/bad/frc_slice.lef
	! cmp -s views/frc_slice/frc_slice.lef $(G1200_BUILD)/bad/frc_slice.lef
	if python3 scripts/lef_pins.py views/frc_slice/frc_slice.lef $(G1200_BUILD)/bad/frc_slice.lef > $(G1200_BUILD)/bad/pins.log; then \
	  echo "the pin comparison passed a moved clock pin"; exit 1; fi
	grep '^FAIL clk: shapes differ' $(G1200_BUILD)/bad/pins.log

handoff-1200: $(ECO1_DESIGN)
	$(G1200_MAKE) -j 3 handoff-bank handoff-slice handoff-set
