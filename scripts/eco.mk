# ECO 1: the patched sources, from which both grades' slices are built, and
# the rules of the ECO made on the routed release 1.1 slice, whose stage
# (tools/eco.mk) runs at commit 48b07ab. The patch applies to a copy of
# rtl/, tb/ and designs/, which stay as released. The copy is refreshed by
# content, so a change to the bench alone does not redo synthesis.
ECO1_BUILD = build/eco1
ECO1_SRC = $(ECO1_BUILD)/src
ECO1_PATCH = eco/eco1/eco1.patch
ECO1_DESIGN = $(ECO1_BUILD)/frc_slice.json
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(SLICE_SOURCES))
ECO1_NETLIST = $(ECO1_BUILD)/synth/frc_slice.v
ECO1_START = build/frc_slice/flow/results/asap7/frc_slice/base
ECO1_RESULTS = $(ECO1_BUILD)/flow/results/asap7/frc_slice/base
ECO1_FINAL = $(addprefix $(ECO1_RESULTS)/6_final.,odb def v spef gds sdc)

# the slice's own rules and the project's checks, run on the ECO's folders;
# its layout files are made by the ECO's stage and never by the flow's
ECO1_MAKE = $(MAKE) --no-print-directory SLICE_BUILD=$(ECO1_BUILD) SLICE_RTL="$(ECO1_RTL)" \
  FINAL_BUILD=$(ECO1_BUILD)/checks REVIEW_BUILD=$(ECO1_BUILD)/review FLAT_BUILD=$(ECO1_BUILD)/flat \
  RESET_BUILD=$(ECO1_BUILD)/reset SCAN_BUILD=$(ECO1_BUILD)/scan HANDOFF_DIR=$(ECO1_BUILD)/handoff \
  HANDOFF_WORK=$(ECO1_BUILD)/handoff_work $(addprefix -o ,$(ECO1_FINAL))

.PHONY: eco1-src eco1-synth eco1-slice eco1-views eco1-design eco1-start eco1-start-bad
eco1-src: $(ECO1_DESIGN)

$(ECO1_DESIGN): $(ECO1_PATCH) $(SLICE_SOURCES) $(wildcard tb/*) designs/frc_slice.json scripts/eco_design.py
	rm -rf $(ECO1_BUILD)/src.new
	mkdir -p $(ECO1_BUILD)/src.new $(ECO1_SRC)
	cp -r rtl tb designs $(ECO1_BUILD)/src.new/
	cd $(ECO1_BUILD)/src.new && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$(ECO1_PATCH)
	rsync -rc --delete $(ECO1_BUILD)/src.new/ $(ECO1_SRC)/
	rm -rf $(ECO1_BUILD)/src.new
	python3 scripts/eco_design.py $(ECO1_SRC) > $@

# the copy's files come with its design description
$(ECO1_RTL): $(ECO1_DESIGN)
	@test -f $@

eco1-synth: $(ECO1_NETLIST)

# inside ECO1_MAKE the flow's own rules make the netlist and views
ifneq ($(SLICE_BUILD),$(ECO1_BUILD))
$(ECO1_NETLIST): $(ECO1_DESIGN) $(SLICE_SDC) tools/synth.tcl
	$(ECO1_MAKE) synth-slice
endif

eco1-views: eco1-slice
	$(ECO1_MAKE) abstract-slice

# the patched sources and bench alone, as CI runs them
eco1-design: $(ECO1_DESIGN)
	signoff run signoff/frc_slice_eco1.toml --only lock,design,bench --out build/signoff/frc_slice_eco1-design

# The ECO starts only from the routed slice of release 1.1, as release run 3
# built it: its netlists, parasitics and DEF must have the listed checksums.
ECO1_START_SUMS = eco/eco1/start.sha256

eco1-start:
	sha256sum --check --strict $(ECO1_START_SUMS)

# a list with one checksum changed must be refused
eco1-start-bad:
	mkdir -p $(ECO1_BUILD)/bad
	awk 'NR == 1 { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print $$1 "  " $$2 }' \
	  $(ECO1_START_SUMS) > $(ECO1_BUILD)/bad/start.sha256
	! cmp -s $(ECO1_START_SUMS) $(ECO1_BUILD)/bad/start.sha256
	if sha256sum --check --strict $(ECO1_BUILD)/bad/start.sha256 > $(ECO1_BUILD)/bad/start.log 2>&1; then \
	  echo "the start check passed a changed checksum"; exit 1; fi
	grep FAILED $(ECO1_BUILD)/bad/start.log

# the committed Liberty views of release 1.2; its LEF is release 1.1's
.PHONY: views-eco1
views-eco1: eco1-views
	mkdir -p views/frc_slice_eco1
	cp $(addprefix $(ECO1_BUILD)/abstract/frc_slice_,slow.lib typical.lib fast.lib) views/frc_slice_eco1/

# picture of the ECO's region, new cells and their nets highlighted; the
# highlight needs the viewer's own session
.PHONY: picture-eco1
picture-eco1: eco1-slice flow/eco_image.tcl scripts/shrink_png.py
	mkdir -p $(ECO1_BUILD)/report
	echo 'gui::show "source flow/eco_image.tcl" false' > $(ECO1_BUILD)/report/eco_image_run.tcl
	LAYOUT_LEFS="$(SLICE_LEFS)" LAYOUT_DEF=$(ECO1_RESULTS)/6_final.def LAYOUT_ECO_CELLS='eco1_*' LAYOUT_MARGIN=6 \
	LAYOUT_RESOLUTION=0.02 LAYOUT_PNG=$(CURDIR)/$(ECO1_BUILD)/report/eco1.full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(ECO1_BUILD)/report/eco_image_run.tcl > $(ECO1_BUILD)/report/eco1.log 2>&1
	python3 scripts/shrink_png.py $(ECO1_BUILD)/report/eco1.full.png $(ECO1_BUILD)/report/eco1.png
