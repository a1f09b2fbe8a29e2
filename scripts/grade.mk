# The 1.2 GHz grade: the bank from rtl/ and the slice from ECO 1's patched
# copy, with the flow's own rules in folders of their own
G1200_BUILD = build/g1200
G1200_MAKE = $(MAKE) --no-print-directory GRADE=1200 BANK_BUILD=$(G1200_BUILD)/frc_bank \
  SLICE_BUILD=$(G1200_BUILD)/frc_slice SLICE_RTL="$(ECO1_RTL)" \
  BANK_VIEWS_DIR=views/frc_bank_1200 SLICE_VIEWS_DIR=views/frc_slice_1200 \
  SLICE_BANK_VIEW=views/frc_bank_1200/frc_bank_slow.lib

# any rule of the flow, run for the grade: make g1200-place-bank
g1200-%: $(ECO1_DESIGN)
	$(G1200_MAKE) $*

# the grade's configurations against the locked limits, and each level's
# constraints on its synthesized netlist, as CI runs them
.PHONY: signoff-lock-1200 signoff-early-bank-1200 signoff-early-slice-1200
signoff-lock-1200: $(ECO1_DESIGN)
	signoff run signoff/frc_bank_1200.toml --only lock --out build/signoff/frc_bank_1200-lock
	signoff run signoff/frc_slice_1200.toml --only lock --out build/signoff/frc_slice_1200-lock

signoff-early-bank-1200 signoff-early-slice-1200: signoff-early-%-1200: $(ECO1_DESIGN)
	$(G1200_MAKE) synth-$*
	signoff run signoff/frc_$*_1200.toml --early $(G1200_BUILD)/frc_$*/synth/frc_$*.v
