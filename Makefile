# Coruh-CORR build: model, testbench, both levels from RTL to GDS, sign-off
#
# make ci        the checks of every landing, on the spin's two levels: model self-test, generated
#                cases, elaboration at other sizes, the sign-off's testbench, mutants and
#                coverage at each level, the spin's own runs (short), the partition through
#                placement with its checks and the proof of its netlist, and the early sign-off
#                of both levels
# make signoff   every level from a clean checkout to GDS, the sign-off and the project's checks
#
# A stage runs again when the content of its inputs changes: each keeps a stamp of them
# (scripts/stamp), and a stage's stamp includes the stamp of the stage before it.

include tools/tools.mk

PYTHON ?= python3
# Jobs of a whole sign-off run, and extra flags for it (such as --record)
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_FLAGS ?=
OPENROAD ?= openroad -no_init -no_splash -exit
BUILD := build
CH := $(BUILD)/corr_channel
TOP := $(BUILD)/coruh_corr

RTL := $(sort $(wildcard rtl/*.sv))
TDC_VIEWS := views/tdc_4ch.lef $(sort $(wildcard views/tdc_4ch_*.lib))
COMMON_FLOW := $(sort $(wildcard flow/common/*)) tools/layout_hooks.tcl

# Corners of the views and the names of the sign-off's extraction at each
CORNER_NAMES := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

.PHONY: FORCE
FORCE:

# Model and test cases

cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_cases.py --photons 8
	$(PYTHON) model/gen_cases.py --eco2

# The committed cases must be what the generator writes now, at five photons a sweep, at the
# speed grade's eight (tests/cases/p8) and for ECO 2 on the grade (tests/cases/eco2). The gate
# faults and equivalence wrappers beside them are written by hand, for checks of their own.
check-cases:
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --photons 8 --out $(BUILD)/cases/p8
	$(PYTHON) model/gen_cases.py --eco2 --out $(BUILD)/cases/eco2
	diff -r --exclude=README.rst --exclude=gate_equiv --exclude=gate_faults tests/cases $(BUILD)/cases

test-model:
	$(PYTHON) -m pytest -q model

# Sign-off groups that need only the sources

bench:
	signoff run signoff/coruh_corr.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/bench

# The bench must elaborate with the design at P = 4, 8 and 10, and the size assertion must stop
# P = 3 and 11.
bench-sizes:
	for size in 4 8 10; do scripts/elaborate_size.sh $$size $(BUILD)/bench_sizes/p$$size || exit 1; done
	for size in 3 11; do \
	  ! scripts/elaborate_size.sh $$size $(BUILD)/bench_sizes/p$$size || exit 1; \
	  grep -q "PHOTONS_PER_SWEEP must be 4 to 10" $(BUILD)/bench_sizes/p$$size/elaborate.log || exit 1; \
	done

# Partition

CH_ENV = BUILD_DIR=$(CH) NETLIST=$(CH)/synth.v SDC=constraints/corr_channel_flow.sdc \
	VIEW_SDC=constraints/corr_channel_views.sdc THREADS=$(THREADS)

$(CH)/synth.inputs: FORCE
	@scripts/stamp $@ $(RTL) $(TDC_VIEWS) tools/synth.tcl $(wildcard constraints/corr_channel_*.sdc)

$(CH)/synth.done: $(CH)/synth.inputs
	$(SYNTHESIZE) corr_channel $(CH) > $(CH)/synth.log 2>&1 || (tail -20 $(CH)/synth.log; exit 1)
	grep -h "FLOW-040" $(CH)/synth.log
	touch $@

# Files that a level's sign-off configuration includes, beside its limits
CONFIG_coruh_corr := signoff/coruh_corr_common.toml

# stage DIR LEVEL STAGE PREVIOUS ENV [SETTINGS], where SETTINGS is a file of the level's own
# layout settings that the stamp includes
define stage
$(1)/$(3).inputs: $(1)/$(4).done FORCE
	@scripts/stamp $$@ $(1)/$(4).inputs flow/$(2)/$(3).tcl $$(HELPERS_$(2)) $$(COMMON_FLOW) \
	  $$(wildcard constraints/$(2)_*.sdc) $(6)

$(1)/$(3).done: $(1)/$(3).inputs
	$$($(5)) $$(LAYOUT) flow/$(2)/$(3).tcl > $(1)/$(3).log 2>&1 || (tail -20 $(1)/$(3).log; exit 1)
	touch $$@
endef

# The sign-off's extraction of a routed level at every corner: extract DIR LEVEL
# The timing views and flat timing read these files, so that they time each corner with the same
# wire RC as the level's own sign-off. The run leaves them in DIR/extract/parasitics.
define extract
$(1)/extract.inputs: $(1)/gds.done FORCE
	@scripts/stamp $$@ $(1)/gds.inputs signoff/$(2).toml $$(wildcard signoff/$(2).limits.toml) $$(CONFIG_$(2))

$(1)/extract.done: $(1)/extract.inputs $(3)
	signoff run $(if $(3),$(3),signoff/$(2).toml) --only parasitics -j $$(THREADS) --out $(1)/extract > $(1)/extract.log 2>&1 \
	  || (tail -20 $(1)/extract.log; exit 1)
	for pair in $$(CORNER_NAMES); do \
	  [ -s $(1)/extract/parasitics/$$$${pair#*:}.spef ] || { echo "FAIL extract: no $$$${pair#*:}.spef"; exit 1; }; \
	done
	touch $$@
endef

$(eval $(call stage,$(CH),corr_channel,floorplan,synth,CH_ENV))
$(eval $(call stage,$(CH),corr_channel,scan_swap,floorplan,CH_ENV))
$(eval $(call stage,$(CH),corr_channel,pdn,scan_swap,CH_ENV))
$(eval $(call stage,$(CH),corr_channel,place,pdn,CH_ENV))
$(eval $(call stage,$(CH),corr_channel,cts,place,CH_ENV))
$(eval $(call stage,$(CH),corr_channel,groute,cts,CH_ENV))
$(eval $(call stage,$(CH),corr_channel,droute,groute,CH_ENV))
$(eval $(call stage,$(CH),corr_channel,eco,droute,CH_ENV))
$(eval $(call stage,$(CH),corr_channel,finish,eco,CH_ENV))

# Timing views, one corner a session, each from the sign-off's extraction at its corner
$(CH)/views.inputs: $(CH)/extract.done FORCE
	@scripts/stamp $@ $(CH)/extract.inputs flow/corr_channel/views.tcl $(COMMON_FLOW) constraints/corr_channel_views.sdc

$(CH)/views.done: $(CH)/views.inputs
	for pair in $(CORNER_NAMES); do \
	  corner=$${pair%%:*}; \
	  CORNER=$$corner VIEW_SPEF=$(CH)/extract/parasitics/$${pair#*:}.spef $(CH_ENV) $(LAYOUT) \
	    flow/corr_channel/views.tcl > $(CH)/views_$$corner.log 2>&1 || { tail -20 $(CH)/views_$$corner.log; exit 1; }; \
	done
	touch $@

$(CH)/gds.inputs: $(CH)/finish.done FORCE
	@scripts/stamp $@ $(CH)/finish.inputs flow/common/gds_merge.py

$(CH)/gds.done: $(CH)/gds.inputs
	$(PYTHON_EXE) flow/common/gds_merge.py $(CH)/final.def $(CH)/final.gds > $(CH)/gds.log 2>&1 || (tail -20 $(CH)/gds.log; exit 1)
	touch $@

$(eval $(call extract,$(CH),corr_channel))

# Pictures; the top's needs the partition's and the TDC's abstracts
%.png: %.def
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/picture.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

$(TOP)/final.png: export EXTRA_LEFS = views/tdc_4ch.lef $(CH)/corr_channel.lef

# The committed pictures in doc/images, written from the routed layouts
pictures: $(CH)/final.png $(TOP)/final.png $(ECO1)/gds.done
	convert -strip $(CH)/final.png -resize 640x -colors 256 doc/images/corr_channel.png
	convert -strip $(TOP)/final.png -resize 640x -colors 256 doc/images/coruh_corr.png
	$(PYTHON) scripts/eco_map.py $(ECO1)/final.def eco1_u_ $(ECO1)/eco_cells.ppm
	convert -strip $(ECO1)/eco_cells.ppm doc/images/coruh_corr_eco1_cells.png

# Congestion maps from the global router's last report of each level, over the placed blocks
RAM_LEFS = $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*_c2_bm_bist.lef)
congestion-pictures: $(CH)/groute.done $(TOP)/groute.done
	$(PYTHON) scripts/congestion_map.py $(CH)/4_place.def $(CH)/6_groute_congestion.rpt $(CH)/congestion.ppm \
	  --log $(CH)/groute.log $(addprefix --lef ,$(RAM_LEFS))
	$(PYTHON) scripts/congestion_map.py $(TOP)/4_place.def $(TOP)/6_groute_congestion_repaired.rpt $(TOP)/congestion.ppm \
	  --log $(TOP)/groute.log $(addprefix --lef ,views/tdc_4ch.lef $(CH)/corr_channel.lef $(RAM_LEFS))
	convert -strip $(CH)/congestion.ppm doc/images/corr_channel_congestion.png
	convert -strip $(TOP)/congestion.ppm doc/images/coruh_corr_congestion.png

corr_channel: $(CH)/views.done $(CH)/gds.done

# Top

TOP_ENV = BUILD_DIR=$(TOP) NETLIST=$(TOP)/synth.v SDC=constraints/coruh_corr_flow.sdc THREADS=$(THREADS) \
	EXTRA_LEFS="views/tdc_4ch.lef $(CH)/corr_channel.lef" \
	EXTRA_LIBS="views/tdc_4ch_CORNER.lib $(CH)/corr_channel_CORNER.lib" PARTITION_GDS=$(CH)/final.gds

# Files of the top's own that its stages source
HELPERS_coruh_corr := flow/coruh_corr/tdc.tcl flow/coruh_corr/reset.tcl

# The top reads the partition's slow timing view, so its synthesis follows the partition's views.
$(TOP)/synth.inputs: $(CH)/views.done FORCE
	@scripts/stamp $@ $(CH)/views.inputs $(RTL) $(TDC_VIEWS) tools/synth.tcl $(wildcard constraints/coruh_corr_*.sdc)

$(TOP)/synth.done: $(TOP)/synth.inputs
	$(SYNTHESIZE) coruh_corr $(TOP) > $(TOP)/synth.log 2>&1 || (tail -20 $(TOP)/synth.log; exit 1)
	grep -h "FLOW-040" $(TOP)/synth.log
	touch $@

$(eval $(call stage,$(TOP),coruh_corr,floorplan,synth,TOP_ENV))
$(eval $(call stage,$(TOP),coruh_corr,scan_swap,floorplan,TOP_ENV))
$(eval $(call stage,$(TOP),coruh_corr,pdn,scan_swap,TOP_ENV))
$(eval $(call stage,$(TOP),coruh_corr,place,pdn,TOP_ENV))
$(eval $(call stage,$(TOP),coruh_corr,cts,place,TOP_ENV))
$(eval $(call stage,$(TOP),coruh_corr,groute,cts,TOP_ENV))
$(eval $(call stage,$(TOP),coruh_corr,droute,groute,TOP_ENV))
$(eval $(call stage,$(TOP),coruh_corr,eco,droute,TOP_ENV))
$(eval $(call stage,$(TOP),coruh_corr,finish,eco,TOP_ENV))

$(TOP)/gds.inputs: $(TOP)/finish.done $(CH)/gds.done FORCE
	@scripts/stamp $@ $(TOP)/finish.inputs $(CH)/final.gds flow/coruh_corr/gds_merge.py

$(TOP)/gds.done: $(TOP)/gds.inputs
	$(TOP_ENV) $(PYTHON_EXE) flow/coruh_corr/gds_merge.py $(TOP)/final.def $(TOP)/final.gds > $(TOP)/gds.log 2>&1 \
	  || (tail -20 $(TOP)/gds.log; exit 1)
	touch $@

$(eval $(call extract,$(TOP),coruh_corr))

# Timing views of the top, one corner a session from the sign-off's extraction, and its abstract:
# top_views DIR ENV
define top_views
$(1)/views.inputs: $(1)/extract.done FORCE
	@scripts/stamp $$@ $(1)/extract.inputs flow/coruh_corr/views.tcl $$(COMMON_FLOW) constraints/coruh_corr_views.sdc

$(1)/views.done: $(1)/views.inputs
	for pair in $$(CORNER_NAMES); do \
	  corner=$$$${pair%%:*}; \
	  CORNER=$$$$corner VIEW_SPEF=$(1)/extract/parasitics/$$$${pair#*:}.spef VIEW_SDC=constraints/coruh_corr_views.sdc \
	    $$($(2)) BUILD_DIR=$(1) $$(LAYOUT) flow/coruh_corr/views.tcl > $(1)/views_$$$$corner.log 2>&1 \
	    || { tail -20 $(1)/views_$$$$corner.log; exit 1; }; \
	done
	touch $$@
endef

$(eval $(call top_views,$(TOP),TOP_ENV))

coruh_corr: $(TOP)/gds.done

signoff-coruh_corr: coruh_corr signoff-corr_channel
	signoff run signoff/coruh_corr.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/coruh_corr

# ECO 1: counter clears, made on release 1.1's routed top. The patches of eco/ are applied to a
# copy of the RTL, the testbench and the design file, and must apply exactly. The sign-off's
# design file is the copy's, with the copy's paths.
ECO1 := $(BUILD)/coruh_corr_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

$(ECO1)/src.inputs: FORCE
	@scripts/stamp $@ $(RTL) $(sort $(wildcard tb/*.sv)) design.json $(ECO1_PATCHES)

$(ECO1)/src.done: $(ECO1)/src.inputs
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch \
	    || { echo "FAIL eco1-src: $$patch does not apply"; exit 1; }; \
	done
	sed -e 's|"rtl/|"$(ECO1_SRC)/rtl/|' -e 's|"tb/|"$(ECO1_SRC)/tb/|' $(ECO1_SRC)/design.json > $(ECO1)/design.json
	touch $@

eco1-src: $(ECO1)/src.done

# Synthesis of the patched RTL, with the script and constraints of the top
$(ECO1)/synth.inputs: $(ECO1)/src.done $(CH)/views.done FORCE
	@scripts/stamp $@ $(ECO1)/src.inputs $(CH)/views.inputs $(TDC_VIEWS) tools/synth.tcl $(wildcard constraints/coruh_corr_*.sdc)

$(ECO1)/synth.done: $(ECO1)/synth.inputs
	RTL_DIR=$(ECO1_SRC)/rtl $(SYNTHESIZE) coruh_corr $(ECO1) > $(ECO1)/synth.log 2>&1 || (tail -20 $(ECO1)/synth.log; exit 1)
	grep -h "FLOW-040" $(ECO1)/synth.log
	touch $@

eco1-synth: $(ECO1)/synth.done

# The ECO on release 1.1's routed database and the sign-off extraction of each corner
ECO1_ENV = BUILD_DIR=$(ECO1) START_DIR=$(TOP) SDC=constraints/coruh_corr_flow.sdc THREADS=$(THREADS) \
	EXTRA_LEFS="views/tdc_4ch.lef $(CH)/corr_channel.lef" \
	EXTRA_LIBS="views/tdc_4ch_CORNER.lib $(CH)/corr_channel_CORNER.lib" PARTITION_GDS=$(CH)/final.gds

$(ECO1)/eco.inputs: $(TOP)/extract.done FORCE
	@scripts/stamp $@ $(TOP)/extract.inputs flow/coruh_corr/eco1.tcl $(COMMON_FLOW) $(wildcard constraints/coruh_corr_*.sdc)

$(ECO1)/eco.done: $(ECO1)/eco.inputs
	$(ECO1_ENV) $(LAYOUT) flow/coruh_corr/eco1.tcl > $(ECO1)/eco.log 2>&1 || (tail -20 $(ECO1)/eco.log; exit 1)
	grep -h "^eco1:" $(ECO1)/eco.log
	touch $@

$(ECO1)/gds.inputs: $(ECO1)/eco.done $(CH)/gds.done FORCE
	@scripts/stamp $@ $(ECO1)/eco.inputs $(CH)/final.gds flow/coruh_corr/gds_merge.py

$(ECO1)/gds.done: $(ECO1)/gds.inputs
	$(ECO1_ENV) $(PYTHON_EXE) flow/coruh_corr/gds_merge.py $(ECO1)/final.def $(ECO1)/final.gds > $(ECO1)/gds.log 2>&1 \
	  || (tail -20 $(ECO1)/gds.log; exit 1)
	touch $@

CONFIG_coruh_corr_eco1 := signoff/coruh_corr_common.toml signoff/coruh_corr.limits.toml
$(eval $(call extract,$(ECO1),coruh_corr_eco1))
$(eval $(call top_views,$(ECO1),ECO1_ENV))

eco1: $(ECO1)/gds.done $(ECO1)/synth.done

signoff-coruh_corr_eco1: eco1 signoff-corr_channel
	signoff run signoff/coruh_corr_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/coruh_corr_eco1

# Release 1.2 rebuilt: the routed partition, release 1.1's top and ECO 1 must equal the files of
# release 1.2's release run byte for byte (runs/release_1_2.sha256, written by
# scripts/release_hashes.py from that run's build). The comparison must also fail on a copy of the
# build in which one byte in the middle of ECO 1's GDS is changed.
RELEASE_1_2 := runs/release_1_2.sha256
RELEASE_1_2_FAULT := $(BUILD)/release_1_2_fault

check-release-1-2: corr_channel coruh_corr eco1
	$(PYTHON) scripts/release_hashes.py check $(BUILD) $(RELEASE_1_2)
	rm -rf $(RELEASE_1_2_FAULT) && mkdir -p $(RELEASE_1_2_FAULT)
	for level in corr_channel coruh_corr coruh_corr_eco1; do \
	  mkdir -p $(RELEASE_1_2_FAULT)/build/$$level || exit 1; \
	  for name in final.def final.v final.gds; do \
	    ln -s ../../../$$level/$$name $(RELEASE_1_2_FAULT)/build/$$level/$$name || exit 1; \
	  done; \
	done
	rm $(RELEASE_1_2_FAULT)/build/coruh_corr_eco1/final.gds
	$(PYTHON) -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[len(data) // 2] ^= 1; \
	  open(sys.argv[2], "wb").write(data)' $(ECO1)/final.gds $(RELEASE_1_2_FAULT)/build/coruh_corr_eco1/final.gds
	! cmp -s $(ECO1)/final.gds $(RELEASE_1_2_FAULT)/build/coruh_corr_eco1/final.gds
	! $(PYTHON) scripts/release_hashes.py check $(RELEASE_1_2_FAULT)/build $(RELEASE_1_2) \
	    > $(RELEASE_1_2_FAULT)/check.log 2>&1
	grep "^FAIL release_hashes: .*/coruh_corr_eco1/final.gds differs" $(RELEASE_1_2_FAULT)/check.log
	[ $$(grep -c "^FAIL" $(RELEASE_1_2_FAULT)/check.log) -eq 1 ]
	rm $(RELEASE_1_2_FAULT)/build/coruh_corr_eco1/final.gds

# Release 1.3 rebuilt: both levels of speed grade 8 must equal the files of release 1.3's release
# run byte for byte (runs/release_1_3.sha256, written by scripts/release_hashes.py from that run's
# build). The comparison must also fail on a copy in which one byte of the grade's top GDS is changed.
RELEASE_1_3 := runs/release_1_3.sha256
RELEASE_1_3_FAULT := $(BUILD)/release_1_3_fault

check-release-1-3: corr_channel_p8 coruh_corr_p8
	$(PYTHON) scripts/release_hashes.py check $(BUILD) $(RELEASE_1_3)
	rm -rf $(RELEASE_1_3_FAULT) && mkdir -p $(RELEASE_1_3_FAULT)
	for level in corr_channel_p8 coruh_corr_p8; do \
	  mkdir -p $(RELEASE_1_3_FAULT)/build/$$level || exit 1; \
	  for name in final.def final.v final.gds; do \
	    ln -s ../../../$$level/$$name $(RELEASE_1_3_FAULT)/build/$$level/$$name || exit 1; \
	  done; \
	done
	rm $(RELEASE_1_3_FAULT)/build/coruh_corr_p8/final.gds
	$(PYTHON) -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[len(data) // 2] ^= 1; \
	  open(sys.argv[2], "wb").write(data)' $(P8)/final.gds $(RELEASE_1_3_FAULT)/build/coruh_corr_p8/final.gds
	! cmp -s $(P8)/final.gds $(RELEASE_1_3_FAULT)/build/coruh_corr_p8/final.gds
	! $(PYTHON) scripts/release_hashes.py check $(RELEASE_1_3_FAULT)/build $(RELEASE_1_3) \
	    > $(RELEASE_1_3_FAULT)/check.log 2>&1
	grep "^FAIL release_hashes: .*/coruh_corr_p8/final.gds differs" $(RELEASE_1_3_FAULT)/check.log
	[ $$(grep -c "^FAIL" $(RELEASE_1_3_FAULT)/check.log) -eq 1 ]
	rm $(RELEASE_1_3_FAULT)/build/coruh_corr_p8/final.gds

.PHONY: check-release-1-3

# Speed grade 8: release 1.2's RTL (release 1.1's with ECO 1's patches) at eight photons a sweep.
# The copy gets the ECO patches, then the grade's own patch, which sets the size and names the
# partition corr_channel_p8, so that a top links only partitions of its own size.
P8 := $(BUILD)/coruh_corr_p8
CH8 := $(BUILD)/corr_channel_p8
P8_SRC := $(P8)/src
P8_PATCHES := grade8/rtl.patch $(wildcard grade8/tb.patch)

$(P8)/src.inputs: FORCE
	@scripts/stamp $@ $(RTL) $(sort $(wildcard tb/*.sv)) design.json designs/corr_channel.json $(ECO1_PATCHES) \
	  $(P8_PATCHES) scripts/derive_design.py

$(P8)/src.done: $(P8)/src.inputs
	rm -rf $(P8_SRC) && mkdir -p $(P8_SRC)
	cp -r rtl tb design.json $(P8_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(P8_SRC) < $$patch \
	    || { echo "FAIL p8-src: $$patch does not apply"; exit 1; }; \
	done
	mv $(P8_SRC)/rtl/corr_channel.sv $(P8_SRC)/rtl/corr_channel_p8.sv
	for patch in $(P8_PATCHES); do \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(P8_SRC) < $$patch \
	    || { echo "FAIL p8-src: $$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) scripts/derive_design.py $(P8_SRC)/design.json $(P8)/design.json --src $(P8_SRC) --grade 8
	$(PYTHON) scripts/derive_design.py designs/corr_channel.json $(CH8)/design.json --src $(P8_SRC) --grade 8
	touch $@

p8-src: $(P8)/src.done

$(CH8)/synth.inputs: $(P8)/src.done FORCE
	@scripts/stamp $@ $(P8)/src.inputs $(TDC_VIEWS) tools/synth.tcl $(wildcard constraints/corr_channel_*.sdc)

$(CH8)/synth.done: $(CH8)/synth.inputs
	RTL_DIR=$(P8_SRC)/rtl PARTITION=corr_channel_p8 $(SYNTHESIZE) corr_channel $(CH8) > $(CH8)/synth.log 2>&1 \
	  || (tail -20 $(CH8)/synth.log; exit 1)
	grep -h "FLOW-040" $(CH8)/synth.log
	touch $@

p8-synth: $(CH8)/synth.done

# The grade's partition, from the partition's own stages. It keeps release 1.2's spine and the
# die's aspect, so its floorplan widens the doorway until the die of four partitions is 1.5:1.
# Settings files hold one VAR=value a line
settings = $(shell grep -h -v -e '^\#' -e '^$$' $(1))
CH8_SETTINGS := grade8/corr_channel.env
CH8_ENV = BUILD_DIR=$(CH8) NETLIST=$(CH8)/synth.v SDC=constraints/corr_channel_flow.sdc \
	VIEW_SDC=constraints/corr_channel_views.sdc THREADS=$(THREADS) $(call settings,$(CH8_SETTINGS))

$(eval $(call stage,$(CH8),corr_channel,floorplan,synth,CH8_ENV,$(CH8_SETTINGS)))
$(eval $(call stage,$(CH8),corr_channel,scan_swap,floorplan,CH8_ENV,$(CH8_SETTINGS)))
$(eval $(call stage,$(CH8),corr_channel,pdn,scan_swap,CH8_ENV,$(CH8_SETTINGS)))
$(eval $(call stage,$(CH8),corr_channel,place,pdn,CH8_ENV,$(CH8_SETTINGS)))
$(eval $(call stage,$(CH8),corr_channel,cts,place,CH8_ENV,$(CH8_SETTINGS)))
$(eval $(call stage,$(CH8),corr_channel,groute,cts,CH8_ENV,$(CH8_SETTINGS)))
$(eval $(call stage,$(CH8),corr_channel,droute,groute,CH8_ENV,$(CH8_SETTINGS)))
$(eval $(call stage,$(CH8),corr_channel,eco,droute,CH8_ENV,$(CH8_SETTINGS)))
$(eval $(call stage,$(CH8),corr_channel,finish,eco,CH8_ENV,$(CH8_SETTINGS)))

$(CH8)/gds.inputs: $(CH8)/finish.done FORCE
	@scripts/stamp $@ $(CH8)/finish.inputs flow/common/gds_merge.py

$(CH8)/gds.done: $(CH8)/gds.inputs
	$(PYTHON_EXE) flow/common/gds_merge.py $(CH8)/final.def $(CH8)/final.gds > $(CH8)/gds.log 2>&1 || (tail -20 $(CH8)/gds.log; exit 1)
	touch $@

$(eval $(call extract,$(CH8),corr_channel_p8))

$(CH8)/views.inputs: $(CH8)/extract.done FORCE
	@scripts/stamp $@ $(CH8)/extract.inputs flow/corr_channel/views.tcl $(COMMON_FLOW) constraints/corr_channel_views.sdc

$(CH8)/views.done: $(CH8)/views.inputs
	for pair in $(CORNER_NAMES); do \
	  corner=$${pair%%:*}; \
	  CORNER=$$corner VIEW_SPEF=$(CH8)/extract/parasitics/$${pair#*:}.spef $(CH8_ENV) $(LAYOUT) \
	    flow/corr_channel/views.tcl > $(CH8)/views_$$corner.log 2>&1 || { tail -20 $(CH8)/views_$$corner.log; exit 1; }; \
	done
	touch $@

corr_channel_p8: $(CH8)/views.done $(CH8)/gds.done

# The grade's top, from the top's own stages, with four corr_channel_p8 partitions
TOP8_SETTINGS := grade8/coruh_corr.env
TOP8_ENV = BUILD_DIR=$(P8) NETLIST=$(P8)/synth.v SDC=constraints/coruh_corr_flow.sdc THREADS=$(THREADS) \
	$(call settings,$(TOP8_SETTINGS)) EXTRA_LEFS="views/tdc_4ch.lef $(CH8)/corr_channel_p8.lef" \
	EXTRA_LIBS="views/tdc_4ch_CORNER.lib $(CH8)/corr_channel_p8_CORNER.lib" PARTITION_GDS=$(CH8)/final.gds

$(P8)/synth.inputs: $(P8)/src.done $(CH8)/views.done FORCE
	@scripts/stamp $@ $(P8)/src.inputs $(CH8)/views.inputs $(TDC_VIEWS) tools/synth.tcl $(wildcard constraints/coruh_corr_*.sdc)

$(P8)/synth.done: $(P8)/synth.inputs
	RTL_DIR=$(P8_SRC)/rtl PARTITION=corr_channel_p8 $(SYNTHESIZE) coruh_corr $(P8) > $(P8)/synth.log 2>&1 \
	  || (tail -20 $(P8)/synth.log; exit 1)
	grep -h "FLOW-040" $(P8)/synth.log
	touch $@

$(eval $(call stage,$(P8),coruh_corr,floorplan,synth,TOP8_ENV,$(TOP8_SETTINGS)))
$(eval $(call stage,$(P8),coruh_corr,scan_swap,floorplan,TOP8_ENV,$(TOP8_SETTINGS)))
$(eval $(call stage,$(P8),coruh_corr,pdn,scan_swap,TOP8_ENV,$(TOP8_SETTINGS)))
$(eval $(call stage,$(P8),coruh_corr,place,pdn,TOP8_ENV,$(TOP8_SETTINGS)))
$(eval $(call stage,$(P8),coruh_corr,cts,place,TOP8_ENV,$(TOP8_SETTINGS)))
$(eval $(call stage,$(P8),coruh_corr,groute,cts,TOP8_ENV,$(TOP8_SETTINGS)))
$(eval $(call stage,$(P8),coruh_corr,droute,groute,TOP8_ENV,$(TOP8_SETTINGS)))
$(eval $(call stage,$(P8),coruh_corr,eco,droute,TOP8_ENV,$(TOP8_SETTINGS)))
$(eval $(call stage,$(P8),coruh_corr,finish,eco,TOP8_ENV,$(TOP8_SETTINGS)))

$(P8)/gds.inputs: $(P8)/finish.done $(CH8)/gds.done FORCE
	@scripts/stamp $@ $(P8)/finish.inputs $(CH8)/final.gds flow/coruh_corr/gds_merge.py

$(P8)/gds.done: $(P8)/gds.inputs
	$(TOP8_ENV) $(PYTHON_EXE) flow/coruh_corr/gds_merge.py $(P8)/final.def $(P8)/final.gds > $(P8)/gds.log 2>&1 \
	  || (tail -20 $(P8)/gds.log; exit 1)
	touch $@

CONFIG_coruh_corr_p8 := signoff/coruh_corr_common.toml
$(eval $(call extract,$(P8),coruh_corr_p8))
$(eval $(call top_views,$(P8),TOP8_ENV))

coruh_corr_p8: $(P8)/gds.done $(P8)/synth.done

# ECO 2: counter reads that clear, made on release 1.3's routed top with its spare cells alone.
# The copy is the grade's, with the patches of eco2/ applied after those of eco/ and grade8/.
ECO2 := $(BUILD)/coruh_corr_p8_eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := eco2/rtl.patch $(wildcard eco2/tb.patch)
ECO2_CASES := tests/cases/eco2

$(ECO2)/src.inputs: $(P8)/src.done FORCE
	@scripts/stamp $@ $(P8)/src.inputs $(ECO2_PATCHES) scripts/derive_design.py

$(ECO2)/src.done: $(ECO2)/src.inputs
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(P8_SRC)/rtl $(P8_SRC)/tb $(P8_SRC)/design.json $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch \
	    || { echo "FAIL eco2-src: $$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) scripts/derive_design.py $(ECO2_SRC)/design.json $(ECO2)/design.json --src $(ECO2_SRC) --grade 8 \
	  $(if $(wildcard $(ECO2_CASES)),--extra-cases $(ECO2_CASES))
	touch $@

eco2-src: $(ECO2)/src.done

# Synthesis of the patched RTL, with the grade's partition views
$(ECO2)/synth.inputs: $(ECO2)/src.done $(CH8)/views.done FORCE
	@scripts/stamp $@ $(ECO2)/src.inputs $(CH8)/views.inputs $(TDC_VIEWS) tools/synth.tcl $(wildcard constraints/coruh_corr_*.sdc)

$(ECO2)/synth.done: $(ECO2)/synth.inputs
	RTL_DIR=$(ECO2_SRC)/rtl PARTITION=corr_channel_p8 $(SYNTHESIZE) coruh_corr $(ECO2) > $(ECO2)/synth.log 2>&1 \
	  || (tail -20 $(ECO2)/synth.log; exit 1)
	grep -h "FLOW-040" $(ECO2)/synth.log
	touch $@

eco2-synth: $(ECO2)/synth.done

# The cut table, traced from release 1.3's routed netlist, and the ECO on its routed database
ECO2_ENV = BUILD_DIR=$(ECO2) START_DIR=$(P8) SDC=constraints/coruh_corr_flow.sdc THREADS=$(THREADS) \
	CUT_TABLE=$(ECO2)/cuts.tsv $(call settings,$(TOP8_SETTINGS)) \
	EXTRA_LEFS="views/tdc_4ch.lef $(CH8)/corr_channel_p8.lef" \
	EXTRA_LIBS="views/tdc_4ch_CORNER.lib $(CH8)/corr_channel_p8_CORNER.lib" PARTITION_GDS=$(CH8)/final.gds

$(ECO2)/eco.inputs: $(P8)/extract.done FORCE
	@mkdir -p $(ECO2)
	@scripts/stamp $@ $(P8)/extract.inputs scripts/eco2_cuts.py flow/coruh_corr/eco2.tcl $(COMMON_FLOW) \
	  $(wildcard constraints/coruh_corr_*.sdc) $(TOP8_SETTINGS)

$(ECO2)/eco.done: $(ECO2)/eco.inputs
	$(PYTHON) scripts/eco2_cuts.py $(P8)/final.v $(P8)/final.def $(ECO2)/cuts.tsv > $(ECO2)/cuts.log 2>&1 \
	  || (tail -5 $(ECO2)/cuts.log; exit 1)
	$(ECO2_ENV) $(LAYOUT) flow/coruh_corr/eco2.tcl > $(ECO2)/eco.log 2>&1 || (tail -20 $(ECO2)/eco.log; exit 1)
	grep -h "^eco2:" $(ECO2)/eco.log
	touch $@

$(ECO2)/gds.inputs: $(ECO2)/eco.done $(CH8)/gds.done FORCE
	@scripts/stamp $@ $(ECO2)/eco.inputs $(CH8)/final.gds flow/coruh_corr/gds_merge.py

$(ECO2)/gds.done: $(ECO2)/gds.inputs
	$(ECO2_ENV) $(PYTHON_EXE) flow/coruh_corr/gds_merge.py $(ECO2)/final.def $(ECO2)/final.gds > $(ECO2)/gds.log 2>&1 \
	  || (tail -20 $(ECO2)/gds.log; exit 1)
	touch $@

CONFIG_coruh_corr_p8_eco2 := signoff/coruh_corr_common.toml signoff/coruh_corr_p8.limits.toml
$(eval $(call extract,$(ECO2),coruh_corr_p8_eco2))
$(eval $(call top_views,$(ECO2),ECO2_ENV))

eco2: $(ECO2)/gds.done $(ECO2)/synth.done

# ECO 2's picture: the spares it takes in red and the cells whose inputs move in blue
pictures-eco2: $(ECO2)/eco.done
	$(PYTHON) scripts/eco_map.py $(ECO2)/final.def - $(ECO2)/eco_cells.ppm --cuts $(ECO2)/cuts.tsv
	convert -strip $(ECO2)/eco_cells.ppm doc/images/coruh_corr_eco2_cells.png

# The generated table of the ECO's cells in the plan
eco2-table: $(P8)/finish.done
	$(PYTHON) scripts/eco2_cuts.py $(P8)/final.v $(P8)/final.def $(BUILD)/eco2_cuts.tsv --table doc/eco2_cuts.rst

signoff-coruh_corr_p8_eco2: eco2 signoff-corr_channel_p8
	signoff run signoff/coruh_corr_p8_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/coruh_corr_p8_eco2

# Release 1.4 rebuilt: ECO 2's routed top must equal the files of release 1.4's release run byte for
# byte (runs/release_1_4.sha256, written by scripts/release_hashes.py from that run's build). The
# comparison must also fail on a copy in which one byte of ECO 2's GDS is changed.
RELEASE_1_4 := runs/release_1_4.sha256
RELEASE_1_4_FAULT := $(BUILD)/release_1_4_fault

check-release-1-4: eco2
	$(PYTHON) scripts/release_hashes.py check $(BUILD) $(RELEASE_1_4)
	rm -rf $(RELEASE_1_4_FAULT) && mkdir -p $(RELEASE_1_4_FAULT)/build/coruh_corr_p8_eco2
	for name in final.def final.v; do \
	  ln -s ../../../coruh_corr_p8_eco2/$$name $(RELEASE_1_4_FAULT)/build/coruh_corr_p8_eco2/$$name || exit 1; \
	done
	$(PYTHON) -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[len(data) // 2] ^= 1; \
	  open(sys.argv[2], "wb").write(data)' $(ECO2)/final.gds $(RELEASE_1_4_FAULT)/build/coruh_corr_p8_eco2/final.gds
	! cmp -s $(ECO2)/final.gds $(RELEASE_1_4_FAULT)/build/coruh_corr_p8_eco2/final.gds
	! $(PYTHON) scripts/release_hashes.py check $(RELEASE_1_4_FAULT)/build $(RELEASE_1_4) \
	    > $(RELEASE_1_4_FAULT)/check.log 2>&1
	grep "^FAIL release_hashes: .*/coruh_corr_p8_eco2/final.gds differs" $(RELEASE_1_4_FAULT)/check.log
	[ $$(grep -c "^FAIL" $(RELEASE_1_4_FAULT)/check.log) -eq 1 ]
	rm $(RELEASE_1_4_FAULT)/build/coruh_corr_p8_eco2/final.gds

.PHONY: check-release-1-4

# Release 1.5 rebuilt: both levels of the new base, built as released into a folder of their own,
# must equal the files of release 1.5's release run byte for byte (runs/release_1_5.sha256, written
# by scripts/release_hashes.py from that run's build). The comparison must also fail on a copy in
# which one byte of the top's GDS is changed.
RELEASE_1_5 := runs/release_1_5.sha256
RELEASE_1_5_BUILD := $(BUILD)/release_1_5
RELEASE_1_5_FAULT := $(BUILD)/release_1_5_fault

check-release-1-5: $(ECO2)/src.done $(P8)/finish.done
	$(MAKE) corr_channel_p8lp coruh_corr_p8lp LP_RELEASE=1.5 LP_ROOT=$(RELEASE_1_5_BUILD)
	$(PYTHON) scripts/release_hashes.py check $(RELEASE_1_5_BUILD) $(RELEASE_1_5)
	rm -rf $(RELEASE_1_5_FAULT) && mkdir -p $(RELEASE_1_5_FAULT)
	for level in corr_channel_p8lp coruh_corr_p8lp; do \
	  mkdir -p $(RELEASE_1_5_FAULT)/build/$$level || exit 1; \
	  for name in final.def final.v final.gds; do \
	    ln -s $(abspath $(RELEASE_1_5_BUILD))/$$level/$$name $(RELEASE_1_5_FAULT)/build/$$level/$$name || exit 1; \
	  done; \
	done
	rm $(RELEASE_1_5_FAULT)/build/coruh_corr_p8lp/final.gds
	$(PYTHON) -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[len(data) // 2] ^= 1; \
	  open(sys.argv[2], "wb").write(data)' $(RELEASE_1_5_BUILD)/coruh_corr_p8lp/final.gds $(RELEASE_1_5_FAULT)/build/coruh_corr_p8lp/final.gds
	! cmp -s $(RELEASE_1_5_BUILD)/coruh_corr_p8lp/final.gds $(RELEASE_1_5_FAULT)/build/coruh_corr_p8lp/final.gds
	! $(PYTHON) scripts/release_hashes.py check $(RELEASE_1_5_FAULT)/build $(RELEASE_1_5) \
	    > $(RELEASE_1_5_FAULT)/check.log 2>&1
	grep "^FAIL release_hashes: .*/coruh_corr_p8lp/final.gds differs" $(RELEASE_1_5_FAULT)/check.log
	[ $$(grep -c "^FAIL" $(RELEASE_1_5_FAULT)/check.log) -eq 1 ]
	rm $(RELEASE_1_5_FAULT)/build/coruh_corr_p8lp/final.gds

.PHONY: check-release-1-5

# The speed grade's pictures
$(P8)/final.png: export EXTRA_LEFS = views/tdc_4ch.lef $(CH8)/corr_channel_p8.lef

pictures-p8: $(CH8)/final.png $(P8)/final.png
	convert -strip $(CH8)/final.png -resize 640x -colors 256 doc/images/corr_channel_p8.png
	convert -strip $(P8)/final.png -resize 640x -colors 256 doc/images/coruh_corr_p8.png


# Placement, clock tree and global route of a level at placer seeds 1 to 5 (1 is the flow's own),
# each from the level's power grid in a folder of its own; every seed must end global routing
# with no track over the derated capacity. route_seeds DIR LEVEL ENV SEEDS
SEEDS := 1 2 3 4 5
define route_seeds
	for seed in $(4); do \
	  dir=$(1)/seeds/$$seed; rm -rf $$dir && mkdir -p $$dir && cp $(1)/3_pdn.odb $$dir/ || exit 1; \
	  for stage in place cts groute; do \
	    PLACE_SEED=$$seed $($(3)) BUILD_DIR=$$dir $(LAYOUT) flow/$(2)/$$stage.tcl > $$dir/$$stage.log 2>&1 \
	      || { tail -5 $$dir/$$stage.log; exit 1; }; \
	  done; \
	done
	$(PYTHON) scripts/route_overflow.py $(foreach seed,$(4),$(1)/seeds/$(seed)/groute.log)
endef

# The partition at three seeds and the top at five; the check must also fail on a route log with
# an edge over.
p8-seeds-partition: $(CH8)/pdn.done
	$(call route_seeds,$(CH8),corr_channel,CH8_ENV,1 2 3)

p8-seeds-top: $(P8)/pdn.done
	$(call route_seeds,$(P8),coruh_corr,TOP8_ENV,$(SEEDS))
	rm -rf $(P8)/seeds/fault && mkdir -p $(P8)/seeds/fault
	sed -E 's/^(Total .*[0-9]+ *\/ *[0-9]+ *\/ *)0$$/\17/' $(P8)/seeds/1/groute.log > $(P8)/seeds/fault/groute.log
	! cmp -s $(P8)/seeds/1/groute.log $(P8)/seeds/fault/groute.log
	! $(PYTHON) scripts/route_overflow.py $(P8)/seeds/fault/groute.log > $(P8)/seeds/fault.log 2>&1
	grep -q "^FAIL overflow seed fault: 7 tracks" $(P8)/seeds/fault.log

p8-seeds: p8-seeds-partition p8-seeds-top

# Project checks of the routed partition

# The partition that the checks read, its module and the folder that they write: release 1.2's
# partition by default, and the speed grade's from make p8-checks. The placed partition's bad copy
# goes to CH_PLACED_OUT.
CHECKED_CH ?= $(CH)
CHECKED_PARTITION ?= corr_channel
CH_CHECK_OUT ?= $(BUILD)
CH_PLACED_OUT ?= $(CHECKED_CH)

# Scan shift through the partition's four chains; it must also fail on a copy in which one flop
# of a chain is held in reset.
scan-shift: $(CHECKED_CH)/finish.done
	SIMULATE="$(SIMULATE)" $(PYTHON) scripts/scan_shift.py $(CHECKED_CH)/final.v $(CH_CHECK_OUT)/scan_shift
	rm -rf $(CH_CHECK_OUT)/scan_shift_fault && mkdir -p $(CH_CHECK_OUT)/scan_shift_fault
	sed "0,/\.RESET_B([^)]*)/s//.RESET_B(1'b0)/" $(CHECKED_CH)/final.v > $(CH_CHECK_OUT)/scan_shift_fault/final.v
	! cmp -s $(CHECKED_CH)/final.v $(CH_CHECK_OUT)/scan_shift_fault/final.v
	! SIMULATE="$(SIMULATE)" $(PYTHON) scripts/scan_shift.py $(CH_CHECK_OUT)/scan_shift_fault/final.v \
	    $(CH_CHECK_OUT)/scan_shift_fault/work > $(CH_CHECK_OUT)/scan_shift_fault.log 2>&1
	grep -q "^FAIL chain" $(CH_CHECK_OUT)/scan_shift_fault.log

CH_PARASITICS = $(CHECKED_CH)/extract/parasitics
TOP_PARASITICS = $(CHECKED)/extract/parasitics

clock-tree: $(CHECKED_CH)/extract.done
	for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  CHECK_DEF=$(CHECKED_CH)/final.def CHECK_SPEF=$(CH_PARASITICS)/$${pair#*:}.spef CHECK_SDC=constraints/corr_channel_func.sdc \
	    CHECK_CORNER=$${pair%%:*} $(LAYOUT) scripts/clock_tree.tcl || exit 1; \
	done
	# It must fail with a spread limit of 1 ps.
	! CHECK_SPREAD=0.001 CHECK_DEF=$(CHECKED_CH)/final.def CHECK_SPEF=$(CH_PARASITICS)/slow_1p08V_125C.spef \
	    CHECK_SDC=constraints/corr_channel_func.sdc \
	    CHECK_CORNER=slow $(LAYOUT) scripts/clock_tree.tcl > $(CH_CHECK_OUT)/clock_tree_fault.log 2>&1
	grep -q "^FAIL spread/clk" $(CH_CHECK_OUT)/clock_tree_fault.log

# Four-state simulation after reset; it must also fail on a copy whose echo_valid has no reset.
# A speed grade's design file (DESIGN_FILE) names the sources in its copy by their paths from the
# checkout, so the faulty copy gets a design file of its own that names the copied sources.
FAULT_COPY = $(CHECK_OUT)/four_state_fault
FOUR_STATE_DESIGN = $(if $(DESIGN_FILE),--design-root . --design $(DESIGN_FILE),--design-root $(DESIGN_ROOT))
FOUR_STATE_FAULT_DESIGN = $(if $(DESIGN_FILE),--design-root . --design $(FAULT_COPY)/design.json,--design-root $(FAULT_COPY))

four-state:
	SIMULATE="$(SIMULATE)" $(PYTHON) scripts/four_state.py $(CHECK_OUT)/four_state $(FOUR_STATE_DESIGN)
	rm -rf $(FAULT_COPY) && mkdir -p $(FAULT_COPY)
	cp -r $(DESIGN_ROOT)/design.json $(DESIGN_ROOT)/rtl $(DESIGN_ROOT)/tb $(FAULT_COPY)/
	$(if $(DESIGN_FILE),sed 's|"$(DESIGN_ROOT)/|"$(FAULT_COPY)/|' $(DESIGN_FILE) > $(FAULT_COPY)/design.json)
	sed -i "/echo_valid <= 1'b0;/d" $(FAULT_COPY)/rtl/echo_out.sv
	! cmp -s $(DESIGN_ROOT)/rtl/echo_out.sv $(FAULT_COPY)/rtl/echo_out.sv
	! SIMULATE="$(SIMULATE)" $(PYTHON) scripts/four_state.py $(FAULT_COPY)/work \
	    $(FOUR_STATE_FAULT_DESIGN) > $(CHECK_OUT)/four_state_fault.log 2>&1
	grep "^FAIL four_state: echo_valid unknown" $(CHECK_OUT)/four_state_fault.log

# Unit simulation of the refinement's timing, offset and judging of empty windows, which the locked
# bench does not reach; it must also fail on a copy that adds RANGE_OFFSET record by record.
REFINE_RTL = $(DESIGN_ROOT)/rtl
REFINE_FAULT = $(CHECK_OUT)/refine_timing_fault

refine-timing:
	SIMULATE="$(SIMULATE)" scripts/refine_timing.sh $(REFINE_RTL) $(CHECK_OUT)/refine_timing
	rm -rf $(REFINE_FAULT) && mkdir -p $(REFINE_FAULT)
	cp $(REFINE_RTL)/clock_gate.sv $(REFINE_RTL)/echo_out.sv $(REFINE_FAULT)/
	sed "s/+ window_offset;/+ range_offset;/" $(REFINE_RTL)/peak_refine.sv > $(REFINE_FAULT)/peak_refine.sv
	! cmp -s $(REFINE_RTL)/peak_refine.sv $(REFINE_FAULT)/peak_refine.sv
	! SIMULATE="$(SIMULATE)" scripts/refine_timing.sh $(REFINE_FAULT) \
	    $(REFINE_FAULT)/work > $(CHECK_OUT)/refine_timing_fault.log 2>&1
	grep "^FAIL refine_timing: window 10 record . range" $(CHECK_OUT)/refine_timing_fault.log

# Floorplan and scan targets of the routed partition, whose utilization must round to 52%; it must
# also fail on a copy with 400 more cells (buf_16), about 1.4 points of the partition's utilization.
PARTITION_CHECK = CHECK_LEVEL=corr_channel CHECK_STAGE=routed $(LAYOUT) scripts/check_floorplan.tcl

partition-checks: $(CHECKED_CH)/finish.done
	CHECK_DEF=$(CHECKED_CH)/final.def $(PARTITION_CHECK)
	$(call plant_faults,check_floorplan,$(CH_CHECK_OUT)/partition_faults,utilization:utilization,$(CHECKED_CH)/final.def,$(PARTITION_CHECK))

signoff-corr_channel: corr_channel
	signoff run signoff/corr_channel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/corr_channel

# Project checks of the routed top

# The routed top that these checks read and the folder that they write: release 1.1's top by
# default, ECO 1's from make eco1-checks and the speed grade's from make p8-checks. The top's
# partitions are those of CHECKED_CH. DESIGN_ROOT holds the RTL, and DESIGN_FILE can name a design
# file apart from it.
CHECKED ?= $(TOP)
CHECK_OUT ?= $(BUILD)
DESIGN_ROOT ?= .
DESIGN_FILE ?=

CHECKED_LEF = $(CHECKED_CH)/$(CHECKED_PARTITION).lef
TOP_VIEWS = EXTRA_LEFS="views/tdc_4ch.lef $(CHECKED_LEF)" \
	EXTRA_LIBS="views/tdc_4ch_CORNER.lib $(CHECKED_CH)/$(CHECKED_PARTITION)_CORNER.lib" PARTITION=$(CHECKED_PARTITION)

# Scan shift through the top's eight chains, each through two partition chains and the top's own
# segment; it must also fail on a copy whose lockup latch never opens.
top-scan-shift: $(CHECKED)/gds.done $(CHECKED_CH)/finish.done
	SIMULATE="$(SIMULATE)" $(PYTHON) scripts/scan_shift.py $(CHECKED)/final.v $(CHECK_OUT)/top_scan_shift \
	  --block $(CHECKED_CH)/final.v --lib views/tdc_4ch_typ.lib $(foreach name,$(SCAN_REQUIRE),--require $(name))
	rm -rf $(CHECK_OUT)/top_scan_shift_fault && mkdir -p $(CHECK_OUT)/top_scan_shift_fault
	sed "/sg13g2_dllrq_1 scan_lockup_clk /,/;/s/\.GATE_N([^)]*)/.GATE_N(1'b1)/" $(CHECKED)/final.v \
	  > $(CHECK_OUT)/top_scan_shift_fault/final.v
	! cmp -s $(CHECKED)/final.v $(CHECK_OUT)/top_scan_shift_fault/final.v
	! SIMULATE="$(SIMULATE)" $(PYTHON) scripts/scan_shift.py $(CHECK_OUT)/top_scan_shift_fault/final.v \
	    $(CHECK_OUT)/top_scan_shift_fault/work --block $(CHECKED_CH)/final.v --lib views/tdc_4ch_typ.lib \
	    > $(CHECK_OUT)/top_scan_shift_fault.log 2>&1
	grep -q "^FAIL chain 0" $(CHECK_OUT)/top_scan_shift_fault.log

TOP_FAULTS := $(CHECK_OUT)/top_faults
FLAT = TOP_DIR=$(CHECKED) PARTITION_DIR=$(CHECKED_CH) PARTITION=$(CHECKED_PARTITION)
# Each level's sign-off extraction at the corner and the top's constraints of the mode there, as
# written flat for the hand-off: $(call FLAT_SPEF,NAME,MODE,CORNER)
FLAT_SDC = $(CHECK_OUT)/flat_sdc
FLAT_SPEF = TOP_SPEF=$(TOP_PARASITICS)/$(1).spef PARTITION_SPEF=$(CH_PARASITICS)/$(1).spef \
	TOP_SDC=$(FLAT_SDC)/coruh_corr_$(2)_$(3).sdc
SLOW_SPEF = $(call FLAT_SPEF,slow_1p08V_125C,func,slow)

# Flat timing, the TDC clock and the port budgets of the assembled chip. Flat timing reads the top's
# constraints as scripts/write_handoff_sdc.tcl writes them from the top alone, so that the port
# delays count from the same registers as in the sign-off and the hand-off. Each must fail on a
# planted fault: a partition that can't be linked, port delays counted from a partition's register,
# buffers on the worst doorway path made delay cells (the partition's SPEF unchanged), a capture
# flop clocked ahead of the tree, and a budget of 1 ns a side.
top-timing: $(CHECKED)/gds.done $(CHECKED)/extract.done $(CHECKED_CH)/extract.done $(CHECKED_CH)/views.done
	rm -rf $(FLAT_SDC) && mkdir -p $(FLAT_SDC)
	for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  corner=$${pair%%:*}; spef=$${pair#*:}; \
	  CHECK_DIR=$(CHECKED) CHECK_SPEF=$(TOP_PARASITICS)/$$spef.spef PARTITION_DIR=$(CHECKED_CH) \
	    PARTITION=$(CHECKED_PARTITION) CHECK_CORNER=$$corner \
	    $(LAYOUT) scripts/check_tdc_skew.tcl || exit 1; \
	  for mode in func shift; do \
	    name=$(FLAT_SDC)/coruh_corr_$${mode}_$$corner; \
	    LEVEL_DB=$(CHECKED)/final.odb SPEF=$(TOP_PARASITICS)/$$spef.spef CORNER=$$corner MODE=$$mode \
	      EXTRA_LIBS="views/tdc_4ch_CORNER.lib $(CHECKED_CH)/$(CHECKED_PARTITION)_CORNER.lib" \
	      SDC_FILES="constraints/coruh_corr_drive.sdc constraints/coruh_corr_$$mode.sdc" WRITE_SDC=$$name.sdc \
	      REPORT=$$name.rpt $(LAYOUT) scripts/write_handoff_sdc.tcl > $$name.log 2>&1 || { tail -5 $$name.log; exit 1; }; \
	    $(FLAT) $(call FLAT_SPEF,$$spef,$${mode},$$corner) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	      $(LAYOUT) scripts/flat_timing.tcl || exit 1; \
	  done; \
	done
	$(FLAT) $(SLOW_SPEF) CHECK_MODE=func CHECK_CORNER=slow $(LAYOUT) scripts/port_budgets.tcl
	rm -rf $(TOP_FAULTS)/timing && mkdir -p $(TOP_FAULTS)/timing/unlinked $(TOP_FAULTS)/timing/slow $(TOP_FAULTS)/timing/tdc_clock
	PARTITION=$(CHECKED_PARTITION) $(PYTHON) scripts/plant_fault.py unlinked $(CHECKED_CH)/final.v \
	  $(TOP_FAULTS)/timing/unlinked/final.v
	! $(FLAT) $(SLOW_SPEF) PARTITION_DIR=$(TOP_FAULTS)/timing/unlinked CHECK_MODE=func CHECK_CORNER=slow \
	    $(LAYOUT) scripts/flat_timing.tcl > $(TOP_FAULTS)/timing/unlinked.log 2>&1
	grep "^FAIL partitions:" $(TOP_FAULTS)/timing/unlinked.log
	$(PYTHON) scripts/plant_fault.py partition_reference $(FLAT_SDC)/coruh_corr_func_slow.sdc \
	  $(TOP_FAULTS)/timing/reference.sdc $(CHECKED_CH)/final.v
	! $(FLAT) $(SLOW_SPEF) TOP_SDC=$(TOP_FAULTS)/timing/reference.sdc CHECK_MODE=func CHECK_CORNER=slow \
	    $(LAYOUT) scripts/flat_timing.tcl > $(TOP_FAULTS)/timing/reference.log 2>&1
	grep "^FAIL reference func slow:" $(TOP_FAULTS)/timing/reference.log
	$(FLAT) $(SLOW_SPEF) CHECK_MODE=func CHECK_CORNER=slow DOORWAY_CELLS=$(TOP_FAULTS)/timing/slow/cells.txt \
	  $(LAYOUT) scripts/doorway_path.tcl > $(TOP_FAULTS)/timing/doorway_path.log 2>&1 \
	  || (grep "^FAIL" $(TOP_FAULTS)/timing/doorway_path.log; exit 1)
	grep "^PASS doorway" $(TOP_FAULTS)/timing/doorway_path.log
	$(PYTHON) scripts/plant_fault.py slow_cells $(CHECKED_CH)/final.v $(TOP_FAULTS)/timing/slow/final.v \
	  $(TOP_FAULTS)/timing/slow/cells.txt
	! $(FLAT) $(SLOW_SPEF) PARTITION_DIR=$(TOP_FAULTS)/timing/slow CHECK_MODE=func CHECK_CORNER=slow \
	    $(LAYOUT) scripts/flat_timing.tcl > $(TOP_FAULTS)/timing/slow.log 2>&1
	grep "^FAIL setup func slow:" $(TOP_FAULTS)/timing/slow.log
	$(PYTHON) scripts/plant_fault.py tdc_clock $(CHECKED)/final.v $(TOP_FAULTS)/timing/tdc_clock/final.v
	! CHECK_DIR=$(TOP_FAULTS)/timing/tdc_clock CHECK_SPEF=$(TOP_PARASITICS)/slow_1p08V_125C.spef PARTITION_DIR=$(CHECKED_CH) \
	    PARTITION=$(CHECKED_PARTITION) CHECK_CORNER=slow \
	    $(LAYOUT) scripts/check_tdc_skew.tcl > $(TOP_FAULTS)/timing/tdc_clock.log 2>&1
	grep "^FAIL tdc_skew slow:" $(TOP_FAULTS)/timing/tdc_clock.log
	! BUDGET_NS=1.0 $(FLAT) $(SLOW_SPEF) CHECK_MODE=func CHECK_CORNER=slow \
	    $(LAYOUT) scripts/port_budgets.tcl > $(TOP_FAULTS)/timing/port_budgets.log 2>&1
	grep "^FAIL top_side func slow:" $(TOP_FAULTS)/timing/port_budgets.log
	grep "^FAIL partition_side func slow:" $(TOP_FAULTS)/timing/port_budgets.log

# plant_faults CHECK DIR FAULTS SOURCE RUN: each FAULT:ITEM of FAULTS is planted into a copy of the
# SOURCE DEF, and RUN (CHECK_DEF set to the copy) must fail with that item's FAIL line.
define plant_faults
	rm -rf $(2) && mkdir -p $(2)
	for pair in $(3); do \
	  fault=$${pair%%:*}; item=$${pair#*:}; \
	  PARTITION=$(CHECKED_PARTITION) PARTITION_LEF=$(CHECKED_LEF) $(PYTHON) scripts/plant_fault.py $$fault $(4) \
	    $(2)/$$fault.def || exit 1; \
	  ! CHECK_DEF=$(2)/$$fault.def $(5) > $(2)/$$fault.log 2>&1 || { echo "$$fault: $(1) passed a bad input"; exit 1; }; \
	  grep "^FAIL $$item:" $(2)/$$fault.log || { echo "$$fault: no FAIL $$item line in $(2)/$$fault.log"; exit 1; }; \
	  rm $(2)/$$fault.def; \
	done
endef

# The TDC ring, supply and drop and the channels between the partitions
TOP_LAYOUT_FAULTS = ring:tdc_ring supply_short:tdc_supply supply_drop:tdc_drop channel:channels row:channels \
	unrouted:sections truncated:read

TOP_LAYOUT_CHECK = $(TOP_VIEWS) $(LAYOUT) scripts/check_top_layout.tcl

top-layout: $(CHECKED)/gds.done
	CHECK_DEF=$(CHECKED)/final.def $(TOP_LAYOUT_CHECK)
	$(call plant_faults,check_top_layout,$(TOP_FAULTS)/layout,$(TOP_LAYOUT_FAULTS),$(CHECKED)/final.def,$(TOP_LAYOUT_CHECK))

# Floorplan and scan targets of the routed top
TOP_FLOORPLAN_FAULTS = no_rows:sections code_ram:code_rams orientation:partitions unplaced:placed \
	ring:tdc_ring ring_blockage:tdc_ring supply_short:tdc_supply pin_shape:pins_placed pin_side:pin_sides \
	pin_layer:pin_layers top_metal:routing_layers scan_break:scan_chains truncated:read

TOP_FLOORPLAN_CHECK = $(TOP_VIEWS) CHECK_LEVEL=coruh_corr $(LAYOUT) scripts/check_floorplan.tcl

top-floorplan: $(CHECKED)/gds.done
	CHECK_DEF=$(CHECKED)/final.def $(TOP_FLOORPLAN_CHECK)
	$(call plant_faults,check_floorplan,$(TOP_FAULTS)/floorplan,$(TOP_FLOORPLAN_FAULTS),$(CHECKED)/final.def,$(TOP_FLOORPLAN_CHECK))
	! $(TOP_VIEWS) CHECK_DEF=$(CHECKED)/final.def $(LAYOUT) scripts/check_floorplan.tcl \
	    > $(TOP_FAULTS)/floorplan/no_level.log 2>&1
	grep "^FAIL arguments:" $(TOP_FAULTS)/floorplan/no_level.log

top-checks: top-timing top-layout top-floorplan

# The same checks on ECO 1's routed top, and the four-state simulation of its patched RTL
eco1-checks: eco1 $(ECO1)/extract.done $(CH)/extract.done $(CH)/finish.done
	$(MAKE) top-checks top-scan-shift four-state CHECKED=$(ECO1) CHECK_OUT=$(ECO1)/checks DESIGN_ROOT=$(ECO1_SRC)

# The kit's antenna rules with no diode counted that only a higher metal joins, on both GDS files
# (about 25 minutes, most of it the top); it must also fail on a planted inverter whose diode is
# joined by Metal2 alone.
antenna-strict: $(CH)/gds.done $(TOP)/gds.done $(ECO1)/gds.done
	$(PYTHON) scripts/antenna_strict.py $(CH)/final.gds corr_channel $(BUILD)/antenna_strict/corr_channel
	$(PYTHON) scripts/antenna_strict.py $(TOP)/final.gds coruh_corr $(BUILD)/antenna_strict/coruh_corr
	$(PYTHON) scripts/antenna_strict.py $(ECO1)/final.gds coruh_corr $(BUILD)/antenna_strict/coruh_corr_eco1
	$(PYTHON_EXE) scripts/antenna_fault_gds.py $(BUILD)/antenna_strict/fault.gds
	! $(PYTHON) scripts/antenna_strict.py $(BUILD)/antenna_strict/fault.gds antenna_fault \
	    $(BUILD)/antenna_strict/fault > $(BUILD)/antenna_strict/fault.log 2>&1
	grep -q "^FAIL Ant.b_Metal1" $(BUILD)/antenna_strict/fault.log

# Everything from a clean checkout: both levels and ECO 1, their sign-off and the project's checks.
# The partition's sign-off comes first, since the top's LVS and levels checks read its report.
signoff: signoff-corr_channel signoff-coruh_corr signoff-coruh_corr_eco1 scan-shift top-scan-shift clock-tree four-state \
	refine-timing top-checks eco1-checks partition-checks check-floorplan antenna-strict

# Hand-off to chip integration
# The SPEF files are those that each level's sign-off run extracted at its corners from the same
# DEF, since they carry each corner's RC and the signed-off timing rests on them. They must equal,
# but for the date line, the extraction that the timing views and flat timing read. The flow's own
# final.spef is one nominal extraction for the flow's repairs.
# Each SDC file holds one level's constraints in one mode at one corner, written flat from a timing
# session of the routed layout with that corner's extraction, once the budgets have taken their
# reference pins from it. A second session reads the flat file alone and must report the clocks,
# the worst path at each port and the worst setup and hold path at every endpoint exactly as the
# first one did. The comparison must also fail on a slow-corner file without the TDC's hold derate.
HANDOFF := $(BUILD)/handoff
HANDOFF_SDC := $(BUILD)/handoff_sdc
# The files of a mode, as the level's sign-off configuration lists them: $(MODE_SDC) TOML MODE
MODE_SDC = $(PYTHON) -c 'import sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); \
	included = config.get("include", []); included = [included] if isinstance(included, str) else included; \
	modes = config.get("mode", []) + [mode for path in included for mode in tomllib.load(open(path, "rb")).get("mode", [])]; \
	print(*[mode["sdc"] for mode in modes if mode["name"] == sys.argv[2]][0])'

# The top's files come from ECO 1's database and sign-off, and its abstract must equal release 1.1's.
handoff-files: $(TOP)/views.done $(ECO1)/gds.done $(ECO1)/views.done $(CH)/gds.done $(CH)/views.done
	cmp $(TOP)/coruh_corr.lef $(ECO1)/coruh_corr.lef || { echo "FAIL lef: ECO 1's abstract differs from release 1.1's"; exit 1; }
	rm -rf $(HANDOFF) $(HANDOFF_SDC) && mkdir -p $(HANDOFF)/sdc $(HANDOFF_SDC)
	for level in coruh_corr corr_channel; do \
	  dir=$(CH); run=corr_channel; \
	  [ $$level = coruh_corr ] && dir=$(ECO1) && run=coruh_corr_eco1; \
	  cp $$dir/final.gds $(HANDOFF)/$$level.gds && cp $$dir/final.v $(HANDOFF)/$$level.v \
	    && cp $$dir/$$level.lef $$dir/$${level}_slow.lib $$dir/$${level}_typ.lib $$dir/$${level}_fast.lib $(HANDOFF)/ \
	    || exit 1; \
	  for pair in $(CORNER_NAMES); do \
	    spef=$(BUILD)/signoff/$$run/parasitics/$${pair#*:}.spef; \
	    [ -f $$spef ] || { echo "FAIL spef: no $$spef; make signoff-$$run writes it"; exit 1; }; \
	    diff -I '^\*DATE ' $$spef $$dir/extract/parasitics/$${pair#*:}.spef > /dev/null \
	      || { echo "FAIL spef: $$spef differs from the views' extraction"; exit 1; }; \
	    cp $$spef $(HANDOFF)/$${level}_$${pair%%:*}.spef || exit 1; \
	  done; \
	done
	cp views/tdc_4ch.lef views/tdc_4ch_slow.lib views/tdc_4ch_typ.lib views/tdc_4ch_fast.lib $(HANDOFF)/
	for level in coruh_corr corr_channel; do \
	  libs=; db=$(CH)/final.odb; run=corr_channel; \
	  [ $$level = coruh_corr ] && libs="$(HANDOFF)/tdc_4ch_CORNER.lib $(HANDOFF)/corr_channel_CORNER.lib" \
	    && db=$(ECO1)/final.odb && run=coruh_corr_eco1; \
	  for mode in func shift; do \
	    sources=$$($(MODE_SDC) signoff/$$run.toml $$mode) || exit 1; \
	    for corner in slow typ fast; do \
	      name=$${level}_$${mode}_$$corner; \
	      session="LEVEL_DB=$$db SPEF=$(HANDOFF)/$${level}_$$corner.spef CORNER=$$corner MODE=$$mode"; \
	      env $$session EXTRA_LIBS="$$libs" SDC_FILES="$$sources" WRITE_SDC=$(HANDOFF)/sdc/$$name.sdc \
	        REPORT=$(HANDOFF_SDC)/$$name.rpt $(LAYOUT) scripts/write_handoff_sdc.tcl > $(HANDOFF_SDC)/$$name.log 2>&1 \
	        || { tail -5 $(HANDOFF_SDC)/$$name.log; exit 1; }; \
	      env $$session EXTRA_LIBS="$$libs" SDC_FILES=$(HANDOFF)/sdc/$$name.sdc REFERENCE=$(HANDOFF_SDC)/$$name.rpt \
	        REPORT=$(HANDOFF_SDC)/$${name}_flat.rpt $(LAYOUT) scripts/write_handoff_sdc.tcl \
	        > $(HANDOFF_SDC)/$${name}_flat.log 2>&1 || { tail -5 $(HANDOFF_SDC)/$${name}_flat.log; exit 1; }; \
	      grep -h "^PASS sdc_flat" $(HANDOFF_SDC)/$${name}_flat.log; \
	    done; \
	  done; \
	done
	sed '/get_cells {u_tdc}/d' $(HANDOFF)/sdc/coruh_corr_func_slow.sdc > $(HANDOFF_SDC)/fault.sdc
	! cmp -s $(HANDOFF)/sdc/coruh_corr_func_slow.sdc $(HANDOFF_SDC)/fault.sdc
	! LEVEL_DB=$(ECO1)/final.odb SPEF=$(HANDOFF)/coruh_corr_slow.spef CORNER=slow MODE=func \
	    EXTRA_LIBS="$(HANDOFF)/tdc_4ch_CORNER.lib $(HANDOFF)/corr_channel_CORNER.lib" SDC_FILES=$(HANDOFF_SDC)/fault.sdc \
	    REFERENCE=$(HANDOFF_SDC)/coruh_corr_func_slow.rpt REPORT=$(HANDOFF_SDC)/fault.rpt \
	    $(LAYOUT) scripts/write_handoff_sdc.tcl > $(HANDOFF_SDC)/fault.log 2>&1
	grep -q "^FAIL sdc_flat" $(HANDOFF_SDC)/fault.log
	$(PYTHON) scripts/manifest.py $(HANDOFF)

# Checks of the hand-off against the routed DEF of each level. They must also fail on bad copies:
# an abstract 1 nm too wide, a pin turned round, a supply pin moved off TopMetal2, a fast view
# with the slow delays, a SPEF of the other level, a file left out of the manifest, an SDC file
# that sources another again, one whose TDC derate names no instance, and the hand-off checked
# against a copy of the top's sign-off report whose verdict is not PASS.
FAULTS = $(BUILD)/handoff_faults
VIEW_FAULTS = lef_size lef_pins lef_supplies liberty_corners spef manifest sdc_source sdc_objects verdict
# The verdict fault's own report, a copy of the top's with only the verdict changed
VERDICT_COPY = $(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["verdict"] = sys.argv[3]; \
	json.dump(report, open(sys.argv[2], "w"), indent=1)'
VIEW_CHECK = LAYOUT="$(LAYOUT)" $(PYTHON) scripts/check_views.py --def coruh_corr=$(ECO1)/final.def \
	--def corr_channel=$(CH)/final.def --signoff coruh_corr=$(BUILD)/signoff/coruh_corr_eco1/report.json \
	--signoff corr_channel=$(BUILD)/signoff/corr_channel/report.json --full-obstruction coruh_corr

check-views: handoff-files
	$(VIEW_CHECK) $(HANDOFF)
	rm -rf $(FAULTS) && mkdir -p $(FAULTS)
	for fault in $(VIEW_FAULTS); do \
	  cp -al $(HANDOFF) $(FAULTS)/$$fault || exit 1; \
	done
	sed -i -E 's/^(  SIZE [0-9.]+)/\11/' $(FAULTS)/lef_size/coruh_corr.lef
	sed -i '0,/DIRECTION OUTPUT/s//DIRECTION INPUT/' $(FAULTS)/lef_pins/coruh_corr.lef
	sed -i '/PIN VDD_TDC/,/END VDD_TDC/s/LAYER TopMetal2/LAYER TopMetal1/' $(FAULTS)/lef_supplies/coruh_corr.lef
	sed -e 's/nom_voltage : 1.08;/nom_voltage : 1.32;/' -e 's/nom_temperature : 125.0;/nom_temperature : -40.0;/' \
	  $(HANDOFF)/coruh_corr_slow.lib > $(FAULTS)/liberty_corners/fast.lib
	mv -f $(FAULTS)/liberty_corners/fast.lib $(FAULTS)/liberty_corners/coruh_corr_fast.lib
	ln -f $(HANDOFF)/corr_channel_slow.spef $(FAULTS)/spef/coruh_corr_slow.spef
	sed -i '/^tdc_4ch.lef\t/d' $(FAULTS)/manifest/MANIFEST.tsv
	sed -i '3i source [file join [file dirname [info script]] coruh_corr_budgets.sdc]' \
	  $(FAULTS)/sdc_source/sdc/coruh_corr_func_slow.sdc
	sed -i 's/get_cells {u_tdc}/get_cells {u_tdc_renamed}/' $(FAULTS)/sdc_objects/sdc/coruh_corr_func_slow.sdc
	$(VERDICT_COPY) $(BUILD)/signoff/coruh_corr_eco1/report.json $(FAULTS)/verdict_report.json OPEN
	for fault in $(VIEW_FAULTS); do \
	  report=; [ $$fault = verdict ] && report="--signoff coruh_corr=$(FAULTS)/verdict_report.json"; \
	  ! $(VIEW_CHECK) $$report $(FAULTS)/$$fault > $(FAULTS)/$$fault.log 2>&1 || { echo "$$fault: passed a bad input"; exit 1; }; \
	  grep -q "^FAIL $$fault" $(FAULTS)/$$fault.log || { echo "$$fault: no FAIL $$fault line"; exit 1; }; \
	done

handoff: check-views

# Speed grade 8: checks, sign-off and hand-off

# The project's checks on the grade's layouts and on its copy of the RTL, with release 1.2's
# planted faults. The sub-make points the checks at the grade's files and leaves CH and TOP, from
# which the stage rules are made, as they are.
P8_CHECKED = CHECKED_CH=$(CH8) CHECKED_PARTITION=corr_channel_p8 CH_CHECK_OUT=$(CH8)/checks \
	CH_PLACED_OUT=$(CH8)/checks CHECKED=$(P8) CHECK_OUT=$(P8)/checks DESIGN_ROOT=$(P8_SRC) \
	DESIGN_FILE=$(P8)/design.json

p8-checks: corr_channel_p8 coruh_corr_p8 $(P8)/extract.done
	mkdir -p $(CH8)/checks $(P8)/checks
	$(MAKE) scan-shift clock-tree partition-checks check-floorplan $(P8_CHECKED)
	$(MAKE) top-scan-shift top-checks four-state refine-timing $(P8_CHECKED)
	$(MAKE) p8-antenna

# The strict antenna deck on both of the grade's GDS files, and on the planted inverter
p8-antenna: $(CH8)/gds.done $(P8)/gds.done
	$(PYTHON) scripts/antenna_strict.py $(CH8)/final.gds corr_channel_p8 $(CH8)/checks/antenna_strict
	$(PYTHON) scripts/antenna_strict.py $(P8)/final.gds coruh_corr $(P8)/checks/antenna_strict
	mkdir -p $(P8)/checks/antenna_fault
	$(PYTHON_EXE) scripts/antenna_fault_gds.py $(P8)/checks/antenna_fault/fault.gds
	! $(PYTHON) scripts/antenna_strict.py $(P8)/checks/antenna_fault/fault.gds antenna_fault \
	    $(P8)/checks/antenna_fault/work > $(P8)/checks/antenna_fault/fault.log 2>&1
	grep -q "^FAIL Ant.b_Metal1" $(P8)/checks/antenna_fault/fault.log

# ECO 2's mask list, the routes that changed and the reach of the spare groups. Each script is
# run on release 1.3's files against themselves and on planted faults first.
ECO2_CHECKS := $(ECO2)/checks
ECO2_MASK_FAULTS := base_layer:base_layers moved_cell:base_layers top_metal2:top_metal2 metal5:unlisted

eco2-mask-check: $(P8)/gds.done
	rm -rf $(ECO2_CHECKS)/masks && mkdir -p $(ECO2_CHECKS)/masks
	$(PYTHON_EXE) scripts/mask_compare.py compare --allowed eco2/masks.txt $(P8)/final.gds $(P8)/final.gds \
	  $(ECO2_CHECKS)/masks/release_1_3.txt > $(ECO2_CHECKS)/masks/release_1_3.log
	grep "^PASS mask_compare: 0 layers and 0 cells differ" $(ECO2_CHECKS)/masks/release_1_3.log
	grep -vx Metal5 eco2/masks.txt > $(ECO2_CHECKS)/masks/no_metal5.txt
	for pair in $(ECO2_MASK_FAULTS); do \
	  fault=$${pair%%:*}; item=$${pair#*:}; allowed=eco2/masks.txt; \
	  if [ $$fault = metal5 ]; then allowed=$(ECO2_CHECKS)/masks/no_metal5.txt; fi; \
	  $(PYTHON_EXE) scripts/mask_compare.py plant $$fault $(P8)/final.gds $(ECO2_CHECKS)/masks/$$fault.gds || exit 1; \
	  ! $(PYTHON_EXE) scripts/mask_compare.py compare --allowed $$allowed $(P8)/final.gds $(ECO2_CHECKS)/masks/$$fault.gds \
	      $(ECO2_CHECKS)/masks/$$fault.txt > $(ECO2_CHECKS)/masks/$$fault.log 2>&1 \
	    || { echo "$$fault: mask_compare passed a bad input"; exit 1; }; \
	  grep "^FAIL $$item:" $(ECO2_CHECKS)/masks/$$fault.log || { echo "$$fault: no FAIL $$item line"; exit 1; }; \
	  rm $(ECO2_CHECKS)/masks/$$fault.gds; \
	done

eco2-masks: eco2-mask-check $(ECO2)/gds.done
	$(PYTHON_EXE) scripts/mask_compare.py compare --allowed eco2/masks.txt $(P8)/final.gds $(ECO2)/final.gds \
	  $(ECO2)/mask_list.txt

# The planted route is one wire made a site longer, and the cut DEF ends before END NETS.
eco2-route-check: $(P8)/gds.done
	rm -rf $(ECO2_CHECKS)/routes && mkdir -p $(ECO2_CHECKS)/routes
	: > $(ECO2_CHECKS)/routes/no_nets.txt
	$(PYTHON) scripts/route_moves.py compare $(P8)/final.def $(P8)/final.def $(ECO2_CHECKS)/routes/no_nets.txt \
	  $(ECO2_CHECKS)/routes/release_1_3.txt > $(ECO2_CHECKS)/routes/release_1_3.log
	grep "^nets whose routing differs: 0," $(ECO2_CHECKS)/routes/release_1_3.log
	net=$$($(PYTHON) scripts/route_moves.py plant $(P8)/final.def $(ECO2_CHECKS)/routes/moved.def) || exit 1; \
	  $(PYTHON) scripts/route_moves.py compare $(P8)/final.def $(ECO2_CHECKS)/routes/moved.def \
	    $(ECO2_CHECKS)/routes/no_nets.txt $(ECO2_CHECKS)/routes/moved.txt > $(ECO2_CHECKS)/routes/moved.log || exit 1; \
	  grep "^nets whose routing differs: 1, 0 touched, 1 untouched" $(ECO2_CHECKS)/routes/moved.log || exit 1; \
	  NET="$$net" awk -F '\t' '$$1 == ENVIRON["NET"] && $$2 == "untouched" { found = 1 } END { exit !found }' \
	    $(ECO2_CHECKS)/routes/moved.txt || { echo "moved: $$net is not listed"; exit 1; }
	sed '/^END NETS/,$$d' $(P8)/final.def > $(ECO2_CHECKS)/routes/cut.def
	! $(PYTHON) scripts/route_moves.py compare $(P8)/final.def $(ECO2_CHECKS)/routes/cut.def \
	    $(ECO2_CHECKS)/routes/no_nets.txt $(ECO2_CHECKS)/routes/cut.txt > $(ECO2_CHECKS)/routes/cut.log 2>&1
	grep "^FAIL read:" $(ECO2_CHECKS)/routes/cut.log
	rm $(ECO2_CHECKS)/routes/moved.def $(ECO2_CHECKS)/routes/cut.def

eco2-routes: eco2-route-check $(ECO2)/gds.done
	$(PYTHON) scripts/route_moves.py compare $(P8)/final.def $(ECO2)/final.def $(ECO2)/touched_nets.txt \
	  $(ECO2)/route_moves.txt

# Reach of the spare groups of release 1.3's partition and top, and the same on a cut DEF
eco2-spare-reach: $(CH8)/gds.done $(P8)/gds.done
	mkdir -p $(ECO2_CHECKS)
	$(PYTHON) scripts/spare_reach.py --within 124 --out $(ECO2_CHECKS)/spare_reach.txt \
	  --level corr_channel_p8 $(CH8)/final.def $(CH8)/spare_cells.tsv \
	  --level coruh_corr_p8 $(P8)/final.def $(P8)/spare_cells.tsv
	sed '/^END COMPONENTS/,$$d' $(P8)/final.def > $(ECO2_CHECKS)/spare_cut.def
	! $(PYTHON) scripts/spare_reach.py --level coruh_corr_p8 $(ECO2_CHECKS)/spare_cut.def $(P8)/spare_cells.tsv \
	    > $(ECO2_CHECKS)/spare_cut.log 2>&1
	grep "^FAIL read:" $(ECO2_CHECKS)/spare_cut.log
	rm $(ECO2_CHECKS)/spare_cut.def


.PHONY: eco2-mask-check eco2-masks eco2-route-check eco2-routes eco2-spare-reach

# ECO 2: the project's checks on its routed top with the grade's partition, and the four-state
# simulation of its patched RTL
ECO2_CHECKED = CHECKED_CH=$(CH8) CHECKED_PARTITION=corr_channel_p8 CH_CHECK_OUT=$(CH8)/checks \
	CH_PLACED_OUT=$(CH8)/checks CHECKED=$(ECO2) CHECK_OUT=$(ECO2)/checks DESIGN_ROOT=$(ECO2_SRC) \
	DESIGN_FILE=$(ECO2)/design.json

eco2-checks: eco2 corr_channel_p8 $(ECO2)/extract.done $(CH8)/extract.done eco2-masks eco2-routes eco2-spare-reach
	mkdir -p $(ECO2)/checks
	$(MAKE) top-scan-shift top-checks four-state $(ECO2_CHECKED)
	$(PYTHON) scripts/antenna_strict.py $(ECO2)/final.gds coruh_corr $(ECO2)/checks/antenna_strict

signoff-corr_channel_p8: corr_channel_p8
	signoff run signoff/corr_channel_p8.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/corr_channel_p8

signoff-coruh_corr_p8: coruh_corr_p8 signoff-corr_channel_p8
	signoff run signoff/coruh_corr_p8.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/coruh_corr_p8

# Both levels of the grade from a clean checkout, their sign-off, the route at several seeds and
# the project's checks. The partition's sign-off comes first, as in make signoff.
signoff-p8: signoff-corr_channel_p8 signoff-coruh_corr_p8 p8-seeds p8-checks

# Release 1.3's two levels and ECO 2 from a clean checkout, their sign-off and the project's checks
signoff-eco2: signoff-p8 signoff-coruh_corr_p8_eco2 eco2-checks

# Hand-off of the grade in build/handoff_p8, as make handoff does for release 1.2: the top's files
# come from the grade's own top, and the partition's carry its module name (corr_channel_p8.gds).
HANDOFF_P8 := $(BUILD)/handoff_p8
HANDOFF_P8_SDC := $(BUILD)/handoff_p8_sdc
# ECO 2's hand-off runs these rules with P8_TOP and P8_TOP_RUN set to its own top.
P8_TOP := $(P8)
P8_TOP_RUN := coruh_corr_p8
P8_HANDOFF_TARGET := handoff-p8
# The spin's hand-off runs them with its own partition too.
P8_PART := corr_channel_p8
P8_PART_DIR := $(CH8)
P8_LEVELS = coruh_corr:$(P8_TOP):$(P8_TOP_RUN) $(P8_PART):$(P8_PART_DIR):$(P8_PART)
P8_TOP_LIBS := $(HANDOFF_P8)/tdc_4ch_CORNER.lib $(HANDOFF_P8)/$(P8_PART)_CORNER.lib

handoff-p8-files: $(P8_TOP)/views.done $(P8_TOP)/gds.done $(P8_PART_DIR)/gds.done $(P8_PART_DIR)/views.done
	rm -rf $(HANDOFF_P8) $(HANDOFF_P8_SDC) && mkdir -p $(HANDOFF_P8)/sdc $(HANDOFF_P8_SDC)
	for entry in $(P8_LEVELS); do \
	  level=$${entry%%:*}; rest=$${entry#*:}; dir=$${rest%%:*}; run=$${rest#*:}; \
	  cp $$dir/final.gds $(HANDOFF_P8)/$$level.gds && cp $$dir/final.v $(HANDOFF_P8)/$$level.v \
	    && cp $$dir/$$level.lef $$dir/$${level}_slow.lib $$dir/$${level}_typ.lib $$dir/$${level}_fast.lib $(HANDOFF_P8)/ \
	    || exit 1; \
	  for pair in $(CORNER_NAMES); do \
	    spef=$(BUILD)/signoff/$$run/parasitics/$${pair#*:}.spef; \
	    [ -f $$spef ] || { echo "FAIL spef: no $$spef; make signoff-$$run writes it"; exit 1; }; \
	    diff -I '^\*DATE ' $$spef $$dir/extract/parasitics/$${pair#*:}.spef > /dev/null \
	      || { echo "FAIL spef: $$spef differs from the views' extraction"; exit 1; }; \
	    cp $$spef $(HANDOFF_P8)/$${level}_$${pair%%:*}.spef || exit 1; \
	  done; \
	done
	cp views/tdc_4ch.lef views/tdc_4ch_slow.lib views/tdc_4ch_typ.lib views/tdc_4ch_fast.lib $(HANDOFF_P8)/
	for entry in $(P8_LEVELS); do \
	  level=$${entry%%:*}; rest=$${entry#*:}; dir=$${rest%%:*}; run=$${rest#*:}; \
	  libs=; [ $$level = coruh_corr ] && libs="$(P8_TOP_LIBS)"; \
	  for mode in func shift; do \
	    sources=$$($(MODE_SDC) signoff/$$run.toml $$mode) || exit 1; \
	    for corner in slow typ fast; do \
	      name=$${level}_$${mode}_$$corner; \
	      session="LEVEL_DB=$$dir/final.odb SPEF=$(HANDOFF_P8)/$${level}_$$corner.spef CORNER=$$corner MODE=$$mode"; \
	      env $$session EXTRA_LIBS="$$libs" SDC_FILES="$$sources" WRITE_SDC=$(HANDOFF_P8)/sdc/$$name.sdc \
	        REPORT=$(HANDOFF_P8_SDC)/$$name.rpt $(LAYOUT) scripts/write_handoff_sdc.tcl > $(HANDOFF_P8_SDC)/$$name.log 2>&1 \
	        || { tail -5 $(HANDOFF_P8_SDC)/$$name.log; exit 1; }; \
	      env $$session EXTRA_LIBS="$$libs" SDC_FILES=$(HANDOFF_P8)/sdc/$$name.sdc REFERENCE=$(HANDOFF_P8_SDC)/$$name.rpt \
	        REPORT=$(HANDOFF_P8_SDC)/$${name}_flat.rpt $(LAYOUT) scripts/write_handoff_sdc.tcl \
	        > $(HANDOFF_P8_SDC)/$${name}_flat.log 2>&1 || { tail -5 $(HANDOFF_P8_SDC)/$${name}_flat.log; exit 1; }; \
	      grep -h "^PASS sdc_flat" $(HANDOFF_P8_SDC)/$${name}_flat.log; \
	    done; \
	  done; \
	done
	sed '/get_cells {u_tdc}/d' $(HANDOFF_P8)/sdc/coruh_corr_func_slow.sdc > $(HANDOFF_P8_SDC)/fault.sdc
	! cmp -s $(HANDOFF_P8)/sdc/coruh_corr_func_slow.sdc $(HANDOFF_P8_SDC)/fault.sdc
	! LEVEL_DB=$(P8_TOP)/final.odb SPEF=$(HANDOFF_P8)/coruh_corr_slow.spef CORNER=slow MODE=func \
	    EXTRA_LIBS="$(P8_TOP_LIBS)" SDC_FILES=$(HANDOFF_P8_SDC)/fault.sdc \
	    REFERENCE=$(HANDOFF_P8_SDC)/coruh_corr_func_slow.rpt REPORT=$(HANDOFF_P8_SDC)/fault.rpt \
	    $(LAYOUT) scripts/write_handoff_sdc.tcl > $(HANDOFF_P8_SDC)/fault.log 2>&1
	grep -q "^FAIL sdc_flat" $(HANDOFF_P8_SDC)/fault.log
	$(PYTHON) scripts/manifest.py $(HANDOFF_P8) $(P8_HANDOFF_TARGET)

# The hand-off checks of make check-views on the grade's files, with the same bad copies
P8_FAULTS := $(BUILD)/handoff_p8_faults
P8_VIEW_CHECK = LAYOUT="$(LAYOUT)" $(PYTHON) scripts/check_views.py --partition $(P8_PART) \
	--def coruh_corr=$(P8_TOP)/final.def --def $(P8_PART)=$(P8_PART_DIR)/final.def \
	--signoff coruh_corr=$(BUILD)/signoff/$(P8_TOP_RUN)/report.json \
	--signoff $(P8_PART)=$(BUILD)/signoff/$(P8_PART)/report.json --full-obstruction coruh_corr

handoff-p8: handoff-p8-files
	$(P8_VIEW_CHECK) $(HANDOFF_P8)
	rm -rf $(P8_FAULTS) && mkdir -p $(P8_FAULTS)
	for fault in $(VIEW_FAULTS); do \
	  cp -al $(HANDOFF_P8) $(P8_FAULTS)/$$fault || exit 1; \
	done
	sed -i -E 's/^(  SIZE [0-9.]+)/\11/' $(P8_FAULTS)/lef_size/coruh_corr.lef
	sed -i '0,/DIRECTION OUTPUT/s//DIRECTION INPUT/' $(P8_FAULTS)/lef_pins/coruh_corr.lef
	sed -i '/PIN VDD_TDC/,/END VDD_TDC/s/LAYER TopMetal2/LAYER TopMetal1/' $(P8_FAULTS)/lef_supplies/coruh_corr.lef
	sed -e 's/nom_voltage : 1.08;/nom_voltage : 1.32;/' -e 's/nom_temperature : 125.0;/nom_temperature : -40.0;/' \
	  $(HANDOFF_P8)/coruh_corr_slow.lib > $(P8_FAULTS)/liberty_corners/fast.lib
	mv -f $(P8_FAULTS)/liberty_corners/fast.lib $(P8_FAULTS)/liberty_corners/coruh_corr_fast.lib
	ln -f $(HANDOFF_P8)/$(P8_PART)_slow.spef $(P8_FAULTS)/spef/coruh_corr_slow.spef
	sed -i '/^tdc_4ch.lef\t/d' $(P8_FAULTS)/manifest/MANIFEST.tsv
	sed -i '3i source [file join [file dirname [info script]] coruh_corr_budgets.sdc]' \
	  $(P8_FAULTS)/sdc_source/sdc/coruh_corr_func_slow.sdc
	sed -i 's/get_cells {u_tdc}/get_cells {u_tdc_renamed}/' $(P8_FAULTS)/sdc_objects/sdc/coruh_corr_func_slow.sdc
	$(VERDICT_COPY) $(BUILD)/signoff/$(P8_TOP_RUN)/report.json $(P8_FAULTS)/verdict_report.json PARTIAL
	for fault in $(VIEW_FAULTS); do \
	  report=; [ $$fault = verdict ] && report="--signoff coruh_corr=$(P8_FAULTS)/verdict_report.json"; \
	  ! $(P8_VIEW_CHECK) $$report $(P8_FAULTS)/$$fault > $(P8_FAULTS)/$$fault.log 2>&1 || { echo "$$fault: passed a bad input"; exit 1; }; \
	  grep -q "^FAIL $$fault" $(P8_FAULTS)/$$fault.log || { echo "$$fault: no FAIL $$fault line"; exit 1; }; \
	done

# Hand-off of release 1.4 in build/handoff_eco2: the top's files come from ECO 2's database and
# sign-off, and the partition's from release 1.3's. The top's abstract and every partition and TDC
# file must equal release 1.3's hand-off (the SPEF files but for their date line). The files that
# differ are listed in build/handoff_eco2_differs.txt.
HANDOFF_ECO2 := $(BUILD)/handoff_eco2

handoff-eco2: handoff-p8 $(ECO2)/views.done $(ECO2)/gds.done
	$(MAKE) handoff-p8 P8_TOP=$(ECO2) P8_TOP_RUN=coruh_corr_p8_eco2 P8_HANDOFF_TARGET=handoff-eco2 \
	  HANDOFF_P8=$(HANDOFF_ECO2) HANDOFF_P8_SDC=$(BUILD)/handoff_eco2_sdc P8_FAULTS=$(BUILD)/handoff_eco2_faults
	cmp $(HANDOFF_P8)/coruh_corr.lef $(HANDOFF_ECO2)/coruh_corr.lef \
	  || { echo "FAIL lef: ECO 2's abstract differs from release 1.3's"; exit 1; }
	rm -f $(HANDOFF_ECO2)_differs.txt && touch $(HANDOFF_ECO2)_differs.txt
	cd $(HANDOFF_ECO2) && for file in $$(find . -type f ! -name MANIFEST.tsv | sort); do \
	  if [ "$${file%.spef}" != "$$file" ]; then \
	    diff -q -I '^\*DATE ' $$file ../handoff_p8/$$file > /dev/null; \
	  else \
	    cmp -s $$file ../handoff_p8/$$file; \
	  fi || echo "$${file#./}" >> ../handoff_eco2_differs.txt; \
	done
	! grep -v -e '^coruh_corr' -e '^sdc/coruh_corr_' $(HANDOFF_ECO2)_differs.txt \
	  || { echo "FAIL partition: a partition or TDC file differs from release 1.3's"; exit 1; }
	echo "handoff-eco2: $$(wc -l < $(HANDOFF_ECO2)_differs.txt) files differ from release 1.3's:" $$(cat $(HANDOFF_ECO2)_differs.txt)

# The spin's new base: release 1.4's function, with ECO 2's change to config_regs as ordinary RTL,
# so that its READ_CLEARS flop is scanned like every other. The copy is ECO 2's, with the partition
# renamed corr_channel_p8lp, and its bench is ECO 2's as it stands.
#
# The levels build release 1.7.1 by default (LP_RELEASE=1.7): release 1.6's power recovery
# (p8lp/power_partition.patch and p8lp/power_top.patch, settings p8lp/*_1_6.env), release 1.7's
# core-reset changes (p8lp/core_reset.patch) and the layout settings p8lp/*_1_7.env. LP_RELEASE=1.6
# builds release 1.6's RTL, and LP_RELEASE=1.5 builds release 1.5 as it was released, into the
# folder LP_ROOT (make check-release-1-5).
LP_RELEASE ?= 1.7
LP_ROOT ?= $(BUILD)
LP := $(LP_ROOT)/coruh_corr_p8lp
CHLP := $(LP_ROOT)/corr_channel_p8lp
LP_SRC := $(LP)/src
LP_PATCHES := p8lp/rtl.patch
ifneq ($(filter 1.6 1.7,$(LP_RELEASE)),)
LP_PATCHES += $(wildcard p8lp/power_partition.patch p8lp/power_top.patch)
CHLP_RELEASE_SETTINGS := $(wildcard p8lp/corr_channel_1_6.env)
TOPLP_RELEASE_SETTINGS := $(wildcard p8lp/coruh_corr_1_6.env)
else ifneq ($(LP_RELEASE),1.5)
$(error LP_RELEASE must be 1.5, 1.6 or 1.7)
endif
LP_CASES := $(ECO2_CASES)
ifeq ($(LP_RELEASE),1.7)
LP_PATCHES += $(wildcard p8lp/core_reset.patch)
CHLP_RELEASE_SETTINGS += $(wildcard p8lp/corr_channel_1_7.env)
TOPLP_RELEASE_SETTINGS += $(wildcard p8lp/coruh_corr_1_7.env)
endif
LP_DESIGN = $(PYTHON) scripts/derive_design.py $(1) $(2) --src $(3) --grade 8 --partition corr_channel_p8lp \
	--extra-cases $(LP_CASES) $(4)

# The design files name the case folder, so its files are in the stamp.
$(LP)/src.inputs: $(ECO2)/src.done FORCE
	@scripts/stamp $@ $(ECO2)/src.inputs $(LP_PATCHES) designs/corr_channel.json scripts/derive_design.py \
	  $(sort $(wildcard $(LP_CASES)/*))

$(LP)/src.done: $(LP)/src.inputs
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/design.json $(LP_SRC)/
	mv $(LP_SRC)/rtl/corr_channel_p8.sv $(LP_SRC)/rtl/corr_channel_p8lp.sv
	for patch in $(LP_PATCHES); do \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(LP_SRC) < $$patch \
	    || { echo "FAIL p8lp-src: $$patch does not apply"; exit 1; }; \
	done
	$(call LP_DESIGN,$(LP_SRC)/design.json,$(LP)/design.json,$(LP_SRC))
	$(call LP_DESIGN,designs/corr_channel.json,$(CHLP)/design.json,$(LP_SRC))
	touch $@

p8lp-src: $(LP)/src.done

# The spin's own checks: a second copy whose bench has p8lp/tb.patch, and its design files, full
# and short, which list only the patch's runs. The sign-off takes twelve runs at most, and ECO 2's
# bench has twelve, so these run in a bench of their own (study coruh_corr_p8lp_checks). The runs
# from stopped_readback on cover the gates of release 1.6, and gated_resets runs from two random
# start states, since a gate closed in reset shows only where the start gives the reset no edge.
# Full and short hold twelve runs each, so reset_frames (release 1.7's NO_CORE_RESET register) has
# a third design file, checks_resets.json, which both variants of p8lp-bench run as well.
LP_CHECK_SRC := $(LP)/checks_src
LP_RUNS = +test=final_frame +test=pin_timing +test=runstop_ready +test=peak_shapes \
	+test=stopped_readback +test=single_photons +test=dropped_windows +test=consecutive_closes \
	+test=refused_access
LP_RESET_RUNS = --run '+test=gated_resets +verilator+rand+reset+2' \
	--run '+test=gated_resets +verilator+rand+reset+2 +verilator+seed+2'

$(LP)/checks_src.inputs: $(LP)/src.done FORCE
	@scripts/stamp $@ $(LP)/src.inputs p8lp/tb.patch Makefile

$(LP)/checks_src.done: $(LP)/checks_src.inputs
	rm -rf $(LP_CHECK_SRC) && mkdir -p $(LP_CHECK_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/design.json $(LP_CHECK_SRC)/
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(LP_CHECK_SRC) < p8lp/tb.patch \
	  || { echo "FAIL p8lp-src: p8lp/tb.patch does not apply"; exit 1; }
	$(call LP_DESIGN,$(LP_CHECK_SRC)/design.json,$(LP)/checks_full.json,$(LP_CHECK_SRC),\
	  --run +test=wide_counters $(foreach run,$(LP_RUNS),--run $(run)) $(LP_RESET_RUNS))
	$(call LP_DESIGN,$(LP_CHECK_SRC)/design.json,$(LP)/checks_short.json,$(LP_CHECK_SRC),\
	  --run '+test=wide_counters +short' $(foreach run,$(LP_RUNS),--run $(run)) $(LP_RESET_RUNS))
	$(call LP_DESIGN,$(LP_CHECK_SRC)/design.json,$(LP)/checks_resets.json,$(LP_CHECK_SRC),\
	  --run +test=reset_frames)
	$(call LP_DESIGN,designs/corr_channel.json,$(CHLP)/checks_full.json,$(LP_CHECK_SRC),\
	  --run +test=wide_counters $(foreach run,$(LP_RUNS),--run $(run)) $(LP_RESET_RUNS))
	$(call LP_DESIGN,designs/corr_channel.json,$(CHLP)/checks_short.json,$(LP_CHECK_SRC),\
	  --run '+test=wide_counters +short' $(foreach run,$(LP_RUNS),--run $(run)) $(LP_RESET_RUNS))
	touch $@

# The spin's own runs in the sign-off's simulator: the full count in the release, the short one in CI
LP_BENCH ?= full

p8lp-bench: $(LP)/checks_src.done
	status=0; \
	signoff run signoff/coruh_corr_p8lp_checks.toml --only design,bench -D variant=$(LP_BENCH) -j $(THREADS) \
	  --out $(BUILD)/signoff/p8lp_checks_$(LP_BENCH) || status=1; \
	signoff run signoff/coruh_corr_p8lp_checks.toml --only design,bench -D variant=resets -j $(THREADS) \
	  --out $(BUILD)/signoff/p8lp_checks_resets || status=1; \
	exit $$status

# The same runs on both levels' netlists, with mutants and coverage, from the layouts in the build
# folder, which p8lp-checks makes first. The partition's run puts its netlists in all four places.
LP_GATES ?= short
LP_GATE_CHECKS := design,bench,gatesim,mutants,coverage

p8lp-bench-gates: $(LP)/checks_src.done
	for file in $(CHLP)/synth.v $(CHLP)/final.def $(LP)/synth.v $(LP)/final.def; do \
	  [ -f $$file ] || { echo "FAIL p8lp-bench-gates: $$file is missing"; exit 1; }; \
	done
	status=0; \
	signoff run signoff/corr_channel_p8lp_checks.toml --only $(LP_GATE_CHECKS) -D variant=$(LP_GATES) \
	  -j $(THREADS) --out $(BUILD)/signoff/p8lp_gates_partition_$(LP_GATES) || status=1; \
	signoff run signoff/coruh_corr_p8lp_checks.toml --only $(LP_GATE_CHECKS) -D variant=$(LP_GATES) \
	  -j $(THREADS) --out $(BUILD)/signoff/p8lp_gates_top_$(LP_GATES) || status=1; \
	exit $$status

# Faulty gate enables planted in copies of the bench sources, each of which its run must notice
p8lp-gate-faults: $(LP)/checks_src.done
	$(PYTHON) scripts/gate_faults.py --threads $(THREADS)

# Core reset placed between the RAM pin flops of code_server and acc_rmw, in unit benches of the
# release's RTL. Release 1.6 (LP_RELEASE=1.6) fails the cases that meet a write edge with the
# address or data flops already cleared.
p8lp-reset-writes: $(LP)/src.done
	SIMULATE="$(SIMULATE_UNIT)" scripts/reset_writes.sh $(LP_SRC)/rtl $(LP)/reset_writes

$(CHLP)/synth.inputs: $(LP)/src.done FORCE
	@scripts/stamp $@ $(LP)/src.inputs $(TDC_VIEWS) tools/synth.tcl $(wildcard constraints/corr_channel_*.sdc)

$(CHLP)/synth.done: $(CHLP)/synth.inputs
	RTL_DIR=$(LP_SRC)/rtl PARTITION=corr_channel_p8lp $(SYNTHESIZE) corr_channel $(CHLP) > $(CHLP)/synth.log 2>&1 \
	  || (tail -20 $(CHLP)/synth.log; exit 1)
	grep -h "FLOW-040" $(CHLP)/synth.log
	touch $@

# The spin's partition
CHLP_SETTINGS := p8lp/corr_channel.env $(CHLP_RELEASE_SETTINGS)
CHLP_ENV = BUILD_DIR=$(CHLP) NETLIST=$(CHLP)/synth.v SDC=constraints/corr_channel_flow.sdc \
	VIEW_SDC=constraints/corr_channel_views.sdc THREADS=$(THREADS) $(call settings,$(CHLP_SETTINGS))

$(eval $(call stage,$(CHLP),corr_channel,floorplan,synth,CHLP_ENV,$(CHLP_SETTINGS)))
$(eval $(call stage,$(CHLP),corr_channel,scan_swap,floorplan,CHLP_ENV,$(CHLP_SETTINGS)))
$(eval $(call stage,$(CHLP),corr_channel,pdn,scan_swap,CHLP_ENV,$(CHLP_SETTINGS)))
$(eval $(call stage,$(CHLP),corr_channel,place,pdn,CHLP_ENV,$(CHLP_SETTINGS)))
$(eval $(call stage,$(CHLP),corr_channel,cts,place,CHLP_ENV,$(CHLP_SETTINGS)))
$(eval $(call stage,$(CHLP),corr_channel,groute,cts,CHLP_ENV,$(CHLP_SETTINGS)))
$(eval $(call stage,$(CHLP),corr_channel,droute,groute,CHLP_ENV,$(CHLP_SETTINGS)))
$(eval $(call stage,$(CHLP),corr_channel,eco,droute,CHLP_ENV,$(CHLP_SETTINGS)))
$(eval $(call stage,$(CHLP),corr_channel,finish,eco,CHLP_ENV,$(CHLP_SETTINGS)))

$(CHLP)/gds.inputs: $(CHLP)/finish.done FORCE
	@scripts/stamp $@ $(CHLP)/finish.inputs flow/common/gds_merge.py

$(CHLP)/gds.done: $(CHLP)/gds.inputs
	$(PYTHON_EXE) flow/common/gds_merge.py $(CHLP)/final.def $(CHLP)/final.gds > $(CHLP)/gds.log 2>&1 \
	  || (tail -20 $(CHLP)/gds.log; exit 1)
	touch $@

# Outside the project's build folder (LP_ROOT), the extraction reads a copy of the level's
# configuration whose layout paths point there
LP_CONFIG = $(if $(filter $(BUILD),$(LP_ROOT)),,$(LP_ROOT)/config/$(1).toml)

$(LP_ROOT)/config/%.toml: signoff/%.toml
	mkdir -p $(@D)
	sed -e 's#"build/corr_channel_p8lp/#"$(LP_ROOT)/corr_channel_p8lp/#g' \
	  -e 's#"build/coruh_corr_p8lp/#"$(LP_ROOT)/coruh_corr_p8lp/#g' $< > $@

$(eval $(call extract,$(CHLP),corr_channel_p8lp,$(call LP_CONFIG,corr_channel_p8lp)))

$(CHLP)/views.inputs: $(CHLP)/extract.done FORCE
	@scripts/stamp $@ $(CHLP)/extract.inputs flow/corr_channel/views.tcl $(COMMON_FLOW) constraints/corr_channel_views.sdc

$(CHLP)/views.done: $(CHLP)/views.inputs
	for pair in $(CORNER_NAMES); do \
	  corner=$${pair%%:*}; \
	  CORNER=$$corner VIEW_SPEF=$(CHLP)/extract/parasitics/$${pair#*:}.spef $(CHLP_ENV) $(LAYOUT) \
	    flow/corr_channel/views.tcl > $(CHLP)/views_$$corner.log 2>&1 || { tail -20 $(CHLP)/views_$$corner.log; exit 1; }; \
	done
	touch $@

corr_channel_p8lp: $(CHLP)/views.done $(CHLP)/gds.done

# The spin's top, on release 1.3's die, outline and signal pins, with four corr_channel_p8lp partitions
TOPLP_SETTINGS := p8lp/coruh_corr.env $(TOPLP_RELEASE_SETTINGS)
TOPLP_ENV = BUILD_DIR=$(LP) NETLIST=$(LP)/synth.v SDC=constraints/coruh_corr_flow.sdc THREADS=$(THREADS) \
	$(call settings,$(TOPLP_SETTINGS)) EXTRA_LEFS="views/tdc_4ch.lef $(CHLP)/corr_channel_p8lp.lef" \
	EXTRA_LIBS="views/tdc_4ch_CORNER.lib $(CHLP)/corr_channel_p8lp_CORNER.lib" PARTITION_GDS=$(CHLP)/final.gds

$(LP)/synth.inputs: $(LP)/src.done $(CHLP)/views.done FORCE
	@scripts/stamp $@ $(LP)/src.inputs $(CHLP)/views.inputs $(TDC_VIEWS) tools/synth.tcl $(wildcard constraints/coruh_corr_*.sdc)

$(LP)/synth.done: $(LP)/synth.inputs
	RTL_DIR=$(LP_SRC)/rtl PARTITION=corr_channel_p8lp PARTITION_DIR=$(CHLP) $(SYNTHESIZE) coruh_corr $(LP) > $(LP)/synth.log 2>&1 \
	  || (tail -20 $(LP)/synth.log; exit 1)
	grep -h "FLOW-040" $(LP)/synth.log
	touch $@

$(eval $(call stage,$(LP),coruh_corr,floorplan,synth,TOPLP_ENV,$(TOPLP_SETTINGS)))
$(eval $(call stage,$(LP),coruh_corr,scan_swap,floorplan,TOPLP_ENV,$(TOPLP_SETTINGS)))
$(eval $(call stage,$(LP),coruh_corr,pdn,scan_swap,TOPLP_ENV,$(TOPLP_SETTINGS)))
$(eval $(call stage,$(LP),coruh_corr,place,pdn,TOPLP_ENV,$(TOPLP_SETTINGS)))
$(eval $(call stage,$(LP),coruh_corr,cts,place,TOPLP_ENV,$(TOPLP_SETTINGS)))
$(eval $(call stage,$(LP),coruh_corr,groute,cts,TOPLP_ENV,$(TOPLP_SETTINGS)))
$(eval $(call stage,$(LP),coruh_corr,droute,groute,TOPLP_ENV,$(TOPLP_SETTINGS)))
$(eval $(call stage,$(LP),coruh_corr,eco,droute,TOPLP_ENV,$(TOPLP_SETTINGS)))
$(eval $(call stage,$(LP),coruh_corr,finish,eco,TOPLP_ENV,$(TOPLP_SETTINGS)))

$(LP)/gds.inputs: $(LP)/finish.done $(CHLP)/gds.done FORCE
	@scripts/stamp $@ $(LP)/finish.inputs $(CHLP)/final.gds flow/coruh_corr/gds_merge.py

$(LP)/gds.done: $(LP)/gds.inputs
	$(TOPLP_ENV) $(PYTHON_EXE) flow/coruh_corr/gds_merge.py $(LP)/final.def $(LP)/final.gds > $(LP)/gds.log 2>&1 \
	  || (tail -20 $(LP)/gds.log; exit 1)
	touch $@

CONFIG_coruh_corr_p8lp := signoff/coruh_corr_common.toml
$(eval $(call extract,$(LP),coruh_corr_p8lp,$(call LP_CONFIG,coruh_corr_p8lp)))
$(eval $(call top_views,$(LP),TOPLP_ENV))

# The frozen check's start: release 1.3's routed top, whose partitions are renamed to the spin's,
# since both abstracts have the same outline and pins
$(LP)/release_1_3.def: $(P8)/gds.done
	sed 's/ corr_channel_p8 / corr_channel_p8lp /' $(P8)/final.def > $@
	[ $$(grep -c ' corr_channel_p8lp ' $@) -eq 4 ] || { echo "FAIL frozen start: not four partitions renamed"; exit 1; }

coruh_corr_p8lp: $(LP)/gds.done $(LP)/synth.done $(LP)/release_1_3.def

signoff-corr_channel_p8lp: corr_channel_p8lp
	signoff run signoff/corr_channel_p8lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/corr_channel_p8lp

signoff-coruh_corr_p8lp: coruh_corr_p8lp signoff-corr_channel_p8lp
	signoff run signoff/coruh_corr_p8lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/coruh_corr_p8lp

# The spin's RTL against release 1.4's: the spin's synthesized top, its partition named as in
# release 1.4, proved equal to ECO 2's patched RTL with scan_en at 0, from reset. The proof must
# also find a difference (exit 1) against a copy of that RTL in which READ_CLEARS takes bit 2 of
# the write data. Every partition and RAM pin counts in every cycle, so the gated code bus of
# release 1.6 and the unreset RAM pin flops of release 1.7 fail it (signoff/pending, p8lp-equiv).
LP_EQUIV := $(LP)/equiv_release_1_4
# Both designs start from both resets, since the top's registers can't be related otherwise.
LP_EQUIV_RUN = PARTITION=corr_channel_p8 EQUIV_RESET=rst_n=0,reg_rst_n=0

p8lp-equiv: $(LP)/synth.done $(ECO2)/src.done
	rm -rf $(LP_EQUIV) && mkdir -p $(LP_EQUIV)/fault_rtl $(LP_EQUIV)/stages
	sed 's/\bcorr_channel_p8lp\b/corr_channel_p8/g' $(LP)/synth.v > $(LP_EQUIV)/synth.v
	for file in $(LP)/stages/*; do \
	  sed 's/\bcorr_channel_p8lp\b/corr_channel_p8/g' $$file > $(LP_EQUIV)/stages/$$(basename $$file) || exit 1; \
	done
	$(LP_EQUIV_RUN) RTL_DIR=$(ECO2_SRC)/rtl $(PROVE) coruh_corr $(LP_EQUIV)/synth.v $(LP_EQUIV)/stages $(LP_EQUIV)/proof
	cp $(ECO2_SRC)/rtl/*.sv $(LP_EQUIV)/fault_rtl/
	sed -i 's/read_clears <= acc_wdata\[1\];/read_clears <= acc_wdata[2];/' $(LP_EQUIV)/fault_rtl/config_regs.sv
	! cmp -s $(ECO2_SRC)/rtl/config_regs.sv $(LP_EQUIV)/fault_rtl/config_regs.sv
	status=0; $(LP_EQUIV_RUN) RTL_DIR=$(LP_EQUIV)/fault_rtl $(PROVE) coruh_corr $(LP_EQUIV)/synth.v $(LP_EQUIV)/stages \
	  $(LP_EQUIV)/fault > $(LP_EQUIV)/fault.log 2>&1 || status=$$?; \
	  [ $$status -eq 1 ] || { echo "p8lp-equiv: the faulty copy ended with $$status, not 1 (not equivalent)"; exit 1; }

.PHONY: p8lp-equiv

# Release 1.6 against release 1.5: both levels' synthesized netlists from reset with scan_en at 0,
# and each unit that the power recovery changed, synthesized alone from release 1.6's RTL and first
# proved equal to it. Memory pins are compared as the memory takes them (address and data only
# while enabled), and the partitions' code bus only with their code_valid. A proof that the
# equivalence checker leaves undecided fails, as does a difference where none is expected. Two
# differences are expected: the accumulator RAM pins and channel_ctrl's read and write requests,
# each in a middle sweep with an empty batch, which the skip leaves out. The planted fault, an
# echo_out whose gate misses rec_push, must differ.
GATE_EQUIV := $(BUILD)/gate_equiv
GATE_NEW := $(LP_SRC)/rtl
GATE_OLD := $(RELEASE_1_5_BUILD)/coruh_corr_p8lp/src/rtl
GATE_CASES := tests/cases/gate_equiv
GATE_LEVEL_BUDGET ?= 900
GATE_UNIT_BUDGET ?= 600

GATE_PARTITION = --top corr_channel_p8lp --netlist $(CHLP)/synth.v --stages $(CHLP)/stages --blackbox tdc_4ch \
	--remove-port scan_out --const scan_en=0 --budget $(GATE_LEVEL_BUDGET)
GATE_TOP = --top coruh_corr --netlist $(LP)/synth.v --stages $(LP)/stages --blackbox tdc_4ch \
	--blackbox corr_channel_p8lp --remove-port scan_out --const scan_en=0 --reset rst_n=0 --reset reg_rst_n=0 \
	--clock clk --clock reg_clk --budget $(GATE_LEVEL_BUDGET)
GATE_UNIT = --reference $(GATE_OLD) --synthesize $(GATE_NEW) --reset rst_n=0 --budget $(GATE_UNIT_BUDGET)
GATE_SCAN_UNIT = $(GATE_UNIT) --const scan_en=0

# Partition
GATE_JOB_partition_self = $(GATE_PARTITION) --reference $(GATE_NEW)
GATE_JOB_partition_code_bus = $(GATE_PARTITION) --reference $(GATE_NEW) \
	--mask-inputs code_slot,code_half,code_fraction,code_chips:code_valid
GATE_JOB_partition_gates = $(GATE_PARTITION) --reference $(GATE_NEW) --open-gates $(GATE_OLD) --reset rst_n=0 --macro-pins
GATE_JOB_partition_release = $(GATE_PARTITION) --reference $(GATE_OLD) --reset rst_n=0 --macro-pins \
	--expect 'differ:u_acc_ram[0-3]\.u_macro\.(B_MEN|B_REN|B_ADDR\[[0-9]+\])' --witness 'u_channel_ctrl.skip_pipe[0]=1'
GATE_JOB_channel_ctrl = $(GATE_UNIT) --top channel_ctrl --files channel_ctrl.sv --const batch_empty=0
GATE_JOB_channel_ctrl_skip = $(GATE_UNIT) --top channel_ctrl --files channel_ctrl.sv --expect 'differ:(read|write)_request' \
	--witness batch_empty=1 --witness sweep_first=0 --witness sweep_last=0
GATE_JOB_channel_ctrl_rest = $(GATE_UNIT) --top channel_ctrl --files channel_ctrl.sv --remove-port read_request \
	--remove-port write_request
GATE_JOB_peak_path = $(GATE_SCAN_UNIT) --top peak_path --files channel_ctrl.sv peak_pick.sv peak_detect.sv clock_gate.sv \
	--source $(GATE_CASES)/peak_path.sv --define GATED_UNITS

# Top
GATE_JOB_top_self = $(GATE_TOP) --reference $(GATE_NEW)
GATE_JOB_top_release = $(GATE_TOP) --reference $(GATE_OLD) --macro-pins
GATE_JOB_code_path = $(GATE_SCAN_UNIT) --top code_path --files code_server.sv code_ram.sv clock_gate.sv \
	--source $(GATE_CASES)/code_path.sv --macro-pins
GATE_JOB_config_regs = $(GATE_SCAN_UNIT) --top config_regs --files config_regs.sv clock_gate.sv
# echo_out reads its 15-entry ring past the end at pointer 15, which the pointers never reach.
# Its own proof shows that, so the reference's x there may take any value against release 1.5.
GATE_JOB_echo_out = $(GATE_SCAN_UNIT) --top echo_out --files echo_out.sv clock_gate.sv --x-any
GATE_JOB_peak_refine = $(GATE_SCAN_UNIT) --top peak_refine --files peak_refine.sv clock_gate.sv
GATE_JOB_bus_repeater = $(GATE_SCAN_UNIT) --top bus_repeater_view --files bus_repeater.sv clock_gate.sv \
	--source $(GATE_CASES)/bus_repeater_view.sv --define GATED_UNITS
GATE_JOB_reset_sync = $(GATE_SCAN_UNIT) --top reset_sync --files reset_sync.sv

# Planted fault
GATE_JOB_echo_out_fault = $(GATE_SCAN_UNIT) --top echo_out --files echo_out.sv clock_gate.sv --x-any \
	--fault 'echo_out.sv:assign unit_work = rec_push || :assign unit_work = ' \
	--expect 'differ:(echo_valid|echo_data\[[0-9]+\]|free_count\[[0-9]+\])'

GATE_JOBS := partition_self partition_code_bus partition_gates partition_release channel_ctrl channel_ctrl_skip \
	channel_ctrl_rest peak_path top_self top_release code_path config_regs echo_out peak_refine bus_repeater reset_sync \
	echo_out_fault

define newline


endef

p8lp-gate-equiv: $(CHLP)/synth.done $(LP)/synth.done
	$(MAKE) p8lp-src LP_RELEASE=1.5 LP_ROOT=$(RELEASE_1_5_BUILD)
	rm -rf $(GATE_EQUIV) && mkdir -p $(GATE_EQUIV)
	$(foreach job,$(GATE_JOBS),$(PROVE_RELEASE) $(GATE_EQUIV)/$(job) $(GATE_JOB_$(job)) > $(GATE_EQUIV)/$(job).log 2>&1; \
	  tail -n 3 $(GATE_EQUIV)/$(job).log$(newline))
	for job in $(GATE_JOBS); do \
	  cat $(GATE_EQUIV)/$$job/verdict.txt 2>/dev/null || echo "FAIL $$job: no verdict, see $(GATE_EQUIV)/$$job.log"; \
	done > $(GATE_EQUIV)/summary.txt
	cat $(GATE_EQUIV)/summary.txt
	! grep -q "^FAIL" $(GATE_EQUIV)/summary.txt \
	  || { echo "p8lp-gate-equiv: $$(grep -c '^FAIL' $(GATE_EQUIV)/summary.txt) of $(words $(GATE_JOBS)) not passed"; exit 1; }

.PHONY: p8lp-gate-equiv

# The spin's project checks: the grade's checks on the spin's layouts, with the READ_CLEARS flop
# required in a top chain, the supply pins against release 1.3's, the reach of the spare groups,
# the strict antenna deck and the clock report. The sub-make points the checks at the spin's files.
LP_CHECKED = CHECKED_CH=$(CHLP) CHECKED_PARTITION=corr_channel_p8lp CH_CHECK_OUT=$(CHLP)/checks \
	CH_PLACED_OUT=$(CHLP)/checks CHECKED=$(LP) CHECK_OUT=$(LP)/checks DESIGN_ROOT=$(LP_SRC) \
	DESIGN_FILE=$(LP)/design.json

p8lp-checks: corr_channel_p8lp coruh_corr_p8lp $(LP)/extract.done
	mkdir -p $(CHLP)/checks $(LP)/checks
	$(MAKE) scan-shift clock-tree partition-checks check-floorplan $(LP_CHECKED)
	$(MAKE) top-scan-shift top-checks four-state refine-timing $(LP_CHECKED) SCAN_REQUIRE=u_config_regs.read_clears
	$(MAKE) p8lp-bench p8lp-bench-gates p8lp-gate-faults p8lp-reset-writes p8lp-shift-resets p8lp-reset-planning \
	  p8lp-outline p8lp-scan-flop p8lp-supply-pins p8lp-spare-reach p8lp-antenna clock-report

# The reset inputs in scan shift, which the sign-off's crossing check does not search: they may
# reach only the six synchronizer flops of the shift crossing entry, and a flop's reset pin moved
# onto rst_n must fail the check.
p8lp-shift-resets: $(LP)/gds.done
	mkdir -p $(LP)/checks
	CHECK_DB=$(LP)/final.odb $(LAYOUT) scripts/shift_resets.tcl
	! PLANT_FLOP='u_config_regs.run$$_DFFE_PN0P_' CHECK_DB=$(LP)/final.odb $(LAYOUT) scripts/shift_resets.tcl \
	  > $(LP)/checks/shift_resets_fault.log 2>&1
	grep "^FAIL shift_resets: flops not in the crossing entry: {u_config_regs.run}" $(LP)/checks/shift_resets_fault.log

# The top's core reset planning on a planted case: tests/reset_planning/inverter_pair.tcl puts a
# repair inverter pair after each logic inverter of the core reset in the clock stage's database.
# The flow's planning must walk that database to the same loads and buffers. The planning as it
# stood at RESET_PLANNING_BEFORE, which carried the inversion on past such an inverter, must stop
# on it.
RESET_PLANNING_BEFORE := 446e7c8
p8lp-reset-planning: $(LP)/cts.done
	mkdir -p $(LP)/checks
	RESET_TCL=flow/coruh_corr/reset.tcl CHECK_DB=$(LP)/5_cts.odb PLANTED_DB=$(LP)/checks/reset_planning.odb \
	  $(LAYOUT) tests/reset_planning/inverter_pair.tcl > $(LP)/checks/reset_planning.log 2>&1 \
	  || { tail -5 $(LP)/checks/reset_planning.log; exit 1; }
	grep "^PASS reset_planning:" $(LP)/checks/reset_planning.log
	git show $(RESET_PLANNING_BEFORE):flow/coruh_corr/reset.tcl > $(LP)/checks/reset_planning_before.tcl
	! RESET_TCL=$(LP)/checks/reset_planning_before.tcl CHECK_DB=$(LP)/5_cts.odb \
	  PLANTED_DB=$(LP)/checks/reset_planning_before.odb $(LAYOUT) tests/reset_planning/inverter_pair.tcl \
	  > $(LP)/checks/reset_planning_before.log 2>&1
	grep "reset: .* takes .* through an odd number of inverters" $(LP)/checks/reset_planning_before.log

# A spare flop is in no chain, so requiring one must fail before any simulation.
p8lp-scan-flop: $(LP)/gds.done $(CHLP)/finish.done
	mkdir -p $(LP)/checks
	spare=$$(awk -F '\t' '$$2 ~ /dfrbp/ { print $$1; exit }' $(LP)/spare_cells.tsv); [ -n "$$spare" ] || exit 1; \
	  ! SIMULATE="$(SIMULATE)" $(PYTHON) scripts/scan_shift.py $(LP)/final.v $(LP)/checks/scan_require_fault \
	    --block $(CHLP)/final.v --lib views/tdc_4ch_typ.lib --require $$spare > $(LP)/checks/scan_require_fault.log 2>&1; \
	  grep "^FAIL scan_shift: $$spare is in 0 chains" $(LP)/checks/scan_require_fault.log

# Supply pins of the spin's top and abstract against release 1.3's, and the planted faults
p8lp-supply-pins: $(LP)/views.done $(P8)/views.done
	$(MAKE) supply-pins SUPPLY_OLD_DEF=$(P8)/final.def SUPPLY_NEW_DEF=$(LP)/final.def \
	  SUPPLY_OLD_LEF=$(P8)/coruh_corr.lef SUPPLY_NEW_LEF=$(LP)/coruh_corr.lef
	$(MAKE) supply-pins-fault

# Reach of the spin's spare groups, and the same on a cut DEF
p8lp-spare-reach: $(CHLP)/gds.done $(LP)/gds.done
	mkdir -p $(LP)/checks
	$(PYTHON) scripts/spare_reach.py --within 124 --out $(LP)/checks/spare_reach.txt \
	  --level corr_channel_p8lp $(CHLP)/final.def $(CHLP)/spare_cells.tsv \
	  --level coruh_corr_p8lp $(LP)/final.def $(LP)/spare_cells.tsv
	sed '/^END COMPONENTS/,$$d' $(LP)/final.def > $(LP)/checks/spare_cut.def
	! $(PYTHON) scripts/spare_reach.py --level coruh_corr_p8lp $(LP)/checks/spare_cut.def $(LP)/spare_cells.tsv \
	    > $(LP)/checks/spare_cut.log 2>&1
	grep "^FAIL read:" $(LP)/checks/spare_cut.log
	rm $(LP)/checks/spare_cut.def

# The strict antenna deck on both of the spin's GDS files
p8lp-antenna: $(CHLP)/gds.done $(LP)/gds.done
	$(PYTHON) scripts/antenna_strict.py $(CHLP)/final.gds corr_channel_p8lp $(CHLP)/checks/antenna_strict
	$(PYTHON) scripts/antenna_strict.py $(LP)/final.gds coruh_corr $(LP)/checks/antenna_strict

# The spin's partition keeps release 1.3's outline and pin shapes: the SIZE line and every pin's
# rectangles of the two abstracts must be the same, names aside (the obstructions follow the routing). The comparison must also fail on a
# copy whose SIZE line is changed.
LP_OUTLINE = awk '/^  OBS/ { exit } /^MACRO / { sub(/corr_channel_p8lp?/, "PARTITION") } /^  SIZE / || /^  PIN / || /RECT/ { print }'

p8lp-outline: $(CHLP)/views.done $(CH8)/views.done
	mkdir -p $(CHLP)/checks
	$(LP_OUTLINE) $(CH8)/corr_channel_p8.lef > $(CHLP)/checks/outline_release_1_3.txt
	$(LP_OUTLINE) $(CHLP)/corr_channel_p8lp.lef > $(CHLP)/checks/outline.txt
	cmp $(CHLP)/checks/outline_release_1_3.txt $(CHLP)/checks/outline.txt \
	  || { echo "FAIL outline: the partition's abstract differs from release 1.3's in size or pin shapes"; exit 1; }
	sed -E 's/^  SIZE ([0-9.]+)/  SIZE 1\1/' $(CHLP)/checks/outline.txt > $(CHLP)/checks/outline_fault.txt
	! cmp -s $(CHLP)/checks/outline_release_1_3.txt $(CHLP)/checks/outline_fault.txt
	echo "PASS outline: size and $$(grep -c RECT $(CHLP)/checks/outline.txt) pin rectangles as in release 1.3"

.PHONY: p8lp-outline

# Placement, clock tree and global route of the spin at three partition seeds and five top seeds
p8lp-seeds-partition: $(CHLP)/pdn.done
	$(call route_seeds,$(CHLP),corr_channel,CHLP_ENV,1 2 3)

p8lp-seeds-top: $(LP)/pdn.done
	$(call route_seeds,$(LP),coruh_corr,TOPLP_ENV,$(SEEDS))

p8lp-seeds: p8lp-seeds-partition p8lp-seeds-top

# Both levels of the spin from a clean checkout, their sign-off, the seeds and the project's checks
signoff-p8lp: signoff-corr_channel_p8lp signoff-coruh_corr_p8lp p8lp-seeds p8lp-checks p8lp-equiv

# Hand-off of release 1.5 in build/handoff_p8lp, by the grade's hand-off rules with the spin's
# levels. Its abstract keeps release 1.3's signal pins (the frozen check) and supply pin places.
HANDOFF_LP := $(BUILD)/handoff_p8lp

handoff-p8lp: $(LP)/views.done $(LP)/gds.done $(CHLP)/views.done $(CHLP)/gds.done $(P8)/views.done
	$(MAKE) handoff-p8 P8_TOP=$(LP) P8_TOP_RUN=coruh_corr_p8lp P8_PART=corr_channel_p8lp P8_PART_DIR=$(CHLP) \
	  P8_HANDOFF_TARGET=handoff-p8lp HANDOFF_P8=$(HANDOFF_LP) HANDOFF_P8_SDC=$(BUILD)/handoff_p8lp_sdc \
	  P8_FAULTS=$(BUILD)/handoff_p8lp_faults
	$(PYTHON) scripts/supply_pins.py $(P8)/final.def $(LP)/final.def --lef $(P8)/coruh_corr.lef $(HANDOFF_LP)/coruh_corr.lef

.PHONY: p8lp-checks p8lp-shift-resets p8lp-reset-planning p8lp-outline p8lp-scan-flop p8lp-supply-pins p8lp-spare-reach \
	p8lp-antenna p8lp-seeds-partition p8lp-seeds-top p8lp-seeds signoff-p8lp handoff-p8lp

# Clock report of the spin's routed levels: insertion delay and skew at both corners, the
# clock-gate enables in both modes and at both corners, the doorway budgets and the TDC clock. The
# levels' sessions run in OpenROAD, since the report gives OpenSTA's own worst skew, and the flat
# checks run as in top-timing. The report reads the files where they stand and builds nothing, so
# a missing file fails it. It must also fail on a session without its SPEF, on a cut table and on
# a cut TDC log.
CLOCK_REPORT := $(LP)/checks/clock_report
CLOCK_REPORT_TITLE ?= $(notdir $(CHLP)) and $(notdir $(LP)) in $(LP_ROOT)
CLOCK_REPORT_RST ?=
CLOCK_VIEWS = EXTRA_LEFS="views/tdc_4ch.lef $(CHLP)/corr_channel_p8lp.lef" \
	EXTRA_LIBS="views/tdc_4ch_CORNER.lib $(CHLP)/corr_channel_p8lp_CORNER.lib"
# Sessions as LEVEL:MODULE:DIR, each in both modes at both corners
CLOCK_LEVELS = corr_channel:corr_channel_p8lp:$(CHLP) coruh_corr:coruh_corr:$(LP)
CLOCK_SESSIONS = $(foreach level,$(CLOCK_LEVELS),$(foreach mode,func shift,$(foreach corner,slow fast,\
	--session $(word 2,$(subst :, ,$(level))) $(mode) $(corner) $(CLOCK_REPORT)/$(word 2,$(subst :, ,$(level)))/$(mode)_$(corner))))
CLOCK_FLAT = $(CLOCK_REPORT)/flat
CLOCK_SUMMARY = $(PYTHON) scripts/clock_report.py --port-budgets $(CLOCK_FLAT)/port_budgets.log \
	--tdc slow $(CLOCK_FLAT)/tdc_slow.log --tdc fast $(CLOCK_FLAT)/tdc_fast.log --title "$(CLOCK_REPORT_TITLE)"

clock-report:
	rm -rf $(CLOCK_REPORT) && mkdir -p $(CLOCK_FLAT) $(CLOCK_REPORT)/faults
	for level in $(CLOCK_LEVELS); do \
	  set -- $$(echo $$level | tr : ' '); name=$$1; module=$$2; dir=$$3; views=; \
	  [ $$name = coruh_corr ] && views='$(CLOCK_VIEWS)'; \
	  for mode in func shift; do \
	    for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	      corner=$${pair%%:*}; out=$(CLOCK_REPORT)/$$module/$${mode}_$$corner; mkdir -p $$out; \
	      eval $$views REPORT_NETLIST=$$dir/final.v REPORT_MODULE=$$module REPORT_SPEF=$$dir/extract/parasitics/$${pair#*:}.spef \
	        REPORT_SDC=\"constraints/$${name}_drive.sdc constraints/$${name}_$$mode.sdc\" REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	        REPORT_OUT=$$out $(OPENROAD) -threads $(THREADS) scripts/clock_report.tcl > $$out/session.log 2>&1 \
	        || grep "^FAIL" $$out/session.log; \
	    done; \
	  done; \
	done
	for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  CHECK_DIR=$(LP) CHECK_SPEF=$(LP)/extract/parasitics/$${pair#*:}.spef PARTITION_DIR=$(CHLP) PARTITION=corr_channel_p8lp \
	    CHECK_CORNER=$${pair%%:*} $(LAYOUT) scripts/check_tdc_skew.tcl > $(CLOCK_FLAT)/tdc_$${pair%%:*}.log 2>&1 \
	    || grep "^FAIL" $(CLOCK_FLAT)/tdc_$${pair%%:*}.log; \
	done
	LEVEL_DB=$(LP)/final.odb SPEF=$(LP)/extract/parasitics/slow_1p08V_125C.spef CORNER=slow MODE=func \
	  EXTRA_LIBS="views/tdc_4ch_CORNER.lib $(CHLP)/corr_channel_p8lp_CORNER.lib" \
	  SDC_FILES="constraints/coruh_corr_drive.sdc constraints/coruh_corr_func.sdc" WRITE_SDC=$(CLOCK_FLAT)/coruh_corr_func_slow.sdc \
	  REPORT=$(CLOCK_FLAT)/coruh_corr_func_slow.rpt $(LAYOUT) scripts/write_handoff_sdc.tcl > $(CLOCK_FLAT)/sdc.log 2>&1 \
	  || grep "^FAIL" $(CLOCK_FLAT)/sdc.log
	TOP_DIR=$(LP) PARTITION_DIR=$(CHLP) PARTITION=corr_channel_p8lp TOP_SPEF=$(LP)/extract/parasitics/slow_1p08V_125C.spef \
	  PARTITION_SPEF=$(CHLP)/extract/parasitics/slow_1p08V_125C.spef TOP_SDC=$(CLOCK_FLAT)/coruh_corr_func_slow.sdc \
	  CHECK_MODE=func CHECK_CORNER=slow $(LAYOUT) scripts/port_budgets.tcl > $(CLOCK_FLAT)/port_budgets.log 2>&1 \
	  || grep "^FAIL" $(CLOCK_FLAT)/port_budgets.log
	$(CLOCK_SUMMARY) $(CLOCK_SESSIONS) --rst $(CLOCK_REPORT)/report.rst $(if $(CLOCK_REPORT_RST),--rst $(CLOCK_REPORT_RST))
	# Planted faults: the partition's slow func session without its SPEF, and the summary on a copy
	# of that session whose gate table is cut, and on a TDC log cut before its closing line
	! REPORT_NETLIST=$(CHLP)/final.v REPORT_MODULE=corr_channel_p8lp REPORT_SPEF=$(CLOCK_REPORT)/faults/missing.spef \
	    REPORT_SDC="constraints/corr_channel_drive.sdc constraints/corr_channel_func.sdc" REPORT_MODE=func REPORT_CORNER=slow \
	    REPORT_OUT=$(CLOCK_REPORT)/faults/missing $(OPENROAD) -threads $(THREADS) scripts/clock_report.tcl \
	    > $(CLOCK_REPORT)/faults/missing.log 2>&1
	grep "^FAIL files corr_channel_p8lp func slow: missing: .*missing.spef" $(CLOCK_REPORT)/faults/missing.log
	cp -r $(CLOCK_REPORT)/corr_channel_p8lp/func_slow $(CLOCK_REPORT)/faults/cut
	head -n $$(( $$(wc -l < $(CLOCK_REPORT)/faults/cut/gates.tsv) / 2 )) $(CLOCK_REPORT)/corr_channel_p8lp/func_slow/gates.tsv \
	  > $(CLOCK_REPORT)/faults/cut/gates.tsv
	! $(CLOCK_SUMMARY) $(subst $(CLOCK_REPORT)/corr_channel_p8lp/func_slow,$(CLOCK_REPORT)/faults/cut,$(CLOCK_SESSIONS)) \
	    --rst $(CLOCK_REPORT)/faults/cut.rst > $(CLOCK_REPORT)/faults/cut.log 2>&1
	grep "^FAIL clock_report: .*cut/gates.tsv: no end line" $(CLOCK_REPORT)/faults/cut.log
	sed '/^check_tdc_skew: /d' $(CLOCK_FLAT)/tdc_fast.log > $(CLOCK_REPORT)/faults/tdc_fast.log
	! $(CLOCK_SUMMARY) $(CLOCK_SESSIONS) --tdc fast $(CLOCK_REPORT)/faults/tdc_fast.log \
	    --rst $(CLOCK_REPORT)/faults/tdc.rst > $(CLOCK_REPORT)/faults/tdc.log 2>&1
	grep "^FAIL clock_report: .*faults/tdc_fast.log: no closing line" $(CLOCK_REPORT)/faults/tdc.log

# The same report on copies of the spin's levels with a clock gate planted between each level's
# clk port and its tree (scripts/plant_fault.py root_gate), where release 1.6 puts its root gates.
# It must pass as on the levels themselves, with every register of both levels behind a gate.
CLOCK_GATED := $(LP)/checks/clock_report_root_gates

clock-report-root-gates:
	rm -rf $(CLOCK_GATED)
	for pair in corr_channel_p8lp:$(CHLP) coruh_corr_p8lp:$(LP); do \
	  copy=$(CLOCK_GATED)/$${pair%%:*}; dir=$${pair#*:}; mkdir -p $$copy/extract/parasitics; \
	  $(PYTHON) scripts/plant_fault.py root_gate $$dir/final.v $$copy/final.v || exit 1; \
	  for spef in slow_1p08V_125C fast_1p32V_m40C; do \
	    $(PYTHON) scripts/plant_fault.py root_gate $$dir/extract/parasitics/$$spef.spef $$copy/extract/parasitics/$$spef.spef \
	      $$copy/final.v || exit 1; \
	  done; \
	done
	ln -s $(abspath $(CHLP))/corr_channel_p8lp.lef $(abspath $(CHLP))/corr_channel_p8lp_slow.lib \
	  $(abspath $(CHLP))/corr_channel_p8lp_fast.lib $(CLOCK_GATED)/corr_channel_p8lp/
	ln -s $(abspath $(LP))/final.odb $(CLOCK_GATED)/coruh_corr_p8lp/
	$(MAKE) clock-report LP_ROOT=$(CLOCK_GATED) > $(CLOCK_GATED)/clock_report.log 2>&1 \
	  || { grep "^FAIL" $(CLOCK_GATED)/clock_report.log; exit 1; }
	grep "^tree " $(CLOCK_GATED)/clock_report.log
	[ $$(grep -c "^tree .*; no ungated;" $(CLOCK_GATED)/clock_report.log) -eq 4 ] \
	  || { echo "FAIL clock-report-root-gates: a level has registers that the report does not see behind the root gate"; exit 1; }

.PHONY: clock-report clock-report-root-gates

# The spin's pictures
$(LP)/final.png: export EXTRA_LEFS = views/tdc_4ch.lef $(CHLP)/corr_channel_p8lp.lef

pictures-p8lp: $(CHLP)/final.png $(LP)/final.png
	convert -strip $(CHLP)/final.png -resize 640x -colors 256 doc/images/corr_channel_p8lp.png
	convert -strip $(LP)/final.png -resize 640x -colors 256 doc/images/coruh_corr_p8lp.png

.PHONY: pictures-p8lp

# The spin in CI

# Lock, design file and testbench of each level, with mutants and coverage. The partition has no
# testbench of its own and is tested where it stands, as the top's four partitions.
ci-p8lp: $(LP)/src.done
	signoff run signoff/coruh_corr_p8lp.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out $(BUILD)/signoff/ci_p8lp

ci-p8lp-partition: $(LP)/src.done
	signoff run signoff/corr_channel_p8lp.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out $(BUILD)/signoff/ci_p8lp_partition

# The partition is hardened at eight photons a sweep, so its bench elaborates at that size alone.
# Sizes 4 and 10 must stop at the hardened-size check alone, and 3 and 11 at the range check.
LP_SIZES := $(LP)/bench_sizes

p8lp-bench-sizes: $(LP)/src.done
	scripts/elaborate_size.sh 8 $(LP_SIZES)/p8 $(LP_SRC)
	for size in 4 10; do \
	  ! scripts/elaborate_size.sh $$size $(LP_SIZES)/p$$size $(LP_SRC) || exit 1; \
	  grep -q "corr_channel_p8lp holds eight photon slots" $(LP_SIZES)/p$$size/elaborate.log || exit 1; \
	  ! grep -q "PHOTONS_PER_SWEEP must be 4 to 10" $(LP_SIZES)/p$$size/elaborate.log || exit 1; \
	done
	for size in 3 11; do \
	  ! scripts/elaborate_size.sh $$size $(LP_SIZES)/p$$size $(LP_SRC) || exit 1; \
	  grep -q "PHOTONS_PER_SWEEP must be 4 to 10" $(LP_SIZES)/p$$size/elaborate.log || exit 1; \
	done

# Placed partition: legal placement and connected supplies
ci-flow-p8lp: $(CHLP)/place.done
	CHECK_DEF=$(CHLP)/4_place.def $(OPENROAD) scripts/check_placed.tcl

# Floorplan and scan targets of the placed partition, with the planted RAM orientation
check-floorplan-p8lp: $(CHLP)/place.done
	mkdir -p $(CHLP)/checks
	$(MAKE) check-floorplan CHECKED_CH=$(CHLP) CH_PLACED_OUT=$(CHLP)/checks

# The placed netlist against the spin's RTL. The proof must also find a difference (exit 1) against
# a copy of that RTL whose readback address is inverted at the doorway.
CHLP_EQUIV := $(CHLP)/equiv
CHLP_EQUIV_RUN = PARTITION=corr_channel_p8lp $(PROVE) corr_channel $(CHLP)/placed.v $(CHLP)/stages

equiv-corr_channel_p8lp: $(CHLP)/place.done
	RTL_DIR=$(LP_SRC)/rtl $(CHLP_EQUIV_RUN) $(CHLP_EQUIV)
	rm -rf $(CHLP_EQUIV)_fault && mkdir -p $(CHLP_EQUIV)_fault/rtl
	cp $(LP_SRC)/rtl/*.sv $(CHLP_EQUIV)_fault/rtl/
	sed -i 's/readback_addr_q <= readback_addr;/readback_addr_q <= ~readback_addr;/' \
	  $(CHLP_EQUIV)_fault/rtl/corr_channel_p8lp.sv
	! cmp -s $(LP_SRC)/rtl/corr_channel_p8lp.sv $(CHLP_EQUIV)_fault/rtl/corr_channel_p8lp.sv
	status=0; RTL_DIR=$(CHLP_EQUIV)_fault/rtl $(CHLP_EQUIV_RUN) $(CHLP_EQUIV)_fault/proof \
	  > $(CHLP_EQUIV)_fault/proof.log 2>&1 || status=$$?; \
	  [ $$status -eq 1 ] || { echo "equiv-corr_channel_p8lp: the faulty copy ended with $$status, not 1 (not equivalent)"; exit 1; }

# Early sign-off of the placed partition and of the synthesized top. The top's synthesis reads the
# partition's timing views, so the partition is laid out in full first.
early-p8lp: $(CHLP)/place.done $(LP)/synth.done
	signoff run signoff/corr_channel_p8lp.toml --early $(CHLP)/4_place.def -j $(THREADS) \
	  --out $(BUILD)/signoff/early_corr_channel_p8lp
	signoff run signoff/coruh_corr_p8lp.toml --early $(LP)/synth.v -j $(THREADS) --out $(BUILD)/signoff/early_coruh_corr_p8lp

.PHONY: p8lp-src p8lp-bench p8lp-bench-gates p8lp-gate-faults p8lp-reset-writes corr_channel_p8lp coruh_corr_p8lp signoff-corr_channel_p8lp signoff-coruh_corr_p8lp ci-p8lp \
	ci-p8lp-partition p8lp-bench-sizes ci-flow-p8lp check-floorplan-p8lp equiv-corr_channel_p8lp early-p8lp

# Checks of release 1.2's placed partition

ci-flow: $(CH)/place.done
	CHECK_DEF=$(CH)/4_place.def $(OPENROAD) scripts/check_placed.tcl

check-floorplan: $(CHECKED_CH)/place.done
	CHECK_LEVEL=corr_channel CHECK_DEF=$(CHECKED_CH)/4_place.def $(LAYOUT) scripts/check_floorplan.tcl
	# The check must fail on a placed DEF whose north-east RAM is not in its R0 orientation.
	sed '/u_acc_ram1.u_macro RM_/s/ N ;/ FN ;/' $(CHECKED_CH)/4_place.def > $(CH_PLACED_OUT)/4_place_bad.def
	! cmp -s $(CHECKED_CH)/4_place.def $(CH_PLACED_OUT)/4_place_bad.def
	! CHECK_LEVEL=corr_channel CHECK_DEF=$(CH_PLACED_OUT)/4_place_bad.def $(LAYOUT) scripts/check_floorplan.tcl \
	    > $(CH_PLACED_OUT)/check_bad.log 2>&1
	grep "^FAIL accumulator_rams:" $(CH_PLACED_OUT)/check_bad.log

equiv-corr_channel: $(CH)/place.done
	$(PROVE) corr_channel $(CH)/placed.v $(CH)/stages $(CH)/equiv

early: $(CH)/place.done $(TOP)/synth.done
	signoff run signoff/corr_channel.toml --early $(CH)/4_place.def -j $(THREADS) --out $(BUILD)/signoff/early_corr_channel
	signoff run signoff/coruh_corr.toml --early $(TOP)/synth.v -j $(THREADS) --out $(BUILD)/signoff/early_coruh_corr

# ECO 1's patched copy: its lock, design file and testbench
ci-eco1: $(ECO1)/src.done
	signoff run signoff/coruh_corr_eco1.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/eco1_bench

# Speed grade 8's patched copy: the lock and design file of both levels, and the top's testbench,
# which also tests the four partitions where they stand
ci-p8: $(P8)/src.done
	signoff run signoff/corr_channel_p8.toml --only lock,design -j $(THREADS) --out $(BUILD)/signoff/ci_p8_partition
	signoff run signoff/coruh_corr_p8.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_p8

# ECO 2's patched copy: its lock, design file and testbench
ci-eco2: $(ECO2)/src.done
	signoff run signoff/coruh_corr_p8_eco2.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_eco2

ci:
	scripts/ci_steps

# Wire RC per layer fitted to the sign-off's typical extraction of the grade's two levels; writes
# flow/common/layer_rc.tcl and the table of the run record "Flow parasitics and hold margin"
RC_FIT_CH ?= $(CH8)
RC_FIT_TOP ?= $(P8)
RC_FIT_LEVELS = --level corr_channel_p8 $(RC_FIT_CH)/final.def $(RC_FIT_CH)/extract/parasitics/typ_1p20V_25C.spef \
	--level coruh_corr_p8 $(RC_FIT_TOP)/final.def $(RC_FIT_TOP)/extract/parasitics/typ_1p20V_25C.spef

rc-fit: $(RC_FIT_CH)/extract.done $(RC_FIT_TOP)/extract.done
	$(PYTHON) scripts/rc_fit.py $(RC_FIT_LEVELS) --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  --setrc $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl --tcl flow/common/layer_rc.tcl --rst runs/flow_parasitics_fit.rst

# Fast-corner hold of the grade's two levels, the flow's two-corner session (with the kit's and with
# the platform's extraction) against the sign-off's fast corner alone, in both modes, and the hold
# buffers. Release 1.3's levels by default, the spin's with SPREAD_RELEASE=1.5 (LP_ROOT and
# LP_RELEASE=1.5 pointing at them). SPREAD_SIGNOFF holds the levels' sign-off runs (their
# report.json and power/instances.tsv).
HOLD_SPREAD := $(BUILD)/hold_spread
SPREAD_RELEASE ?= 1.3
ifeq ($(SPREAD_RELEASE),1.5)
SPREAD_CH ?= $(CHLP)
SPREAD_TOP ?= $(LP)
SPREAD_PARTITION := corr_channel_p8lp
SPREAD_TOP_NAME := coruh_corr_p8lp
SPREAD_RST ?= runs/flow_parasitics_spread_1_5.rst
else
SPREAD_CH ?= $(CH8)
SPREAD_TOP ?= $(P8)
SPREAD_PARTITION := corr_channel_p8
SPREAD_TOP_NAME := coruh_corr_p8
SPREAD_RST ?= runs/flow_parasitics_spread.rst
endif
SPREAD_SIGNOFF ?= $(BUILD)/signoff
# The ECO stage's hold margin, which the spread must stay within
SPREAD_MARGIN_PS ?= 10
# Each session:parasitics:mode:order, where order eco reads the SDC ahead of the wires as the ECO
# stage did before release 1.5, and around reads them before and after it as the sign-off does
SPREAD_SESSIONS := flow:kit:flow:eco flow:platform:flow:eco flow:kit:func:eco flow:platform:func:eco \
	flow:kit:func:around flow:signoff:func:around signoff:none:func:around \
	flow:kit:shift:around signoff:none:shift:around
# Sessions of one level: $(call hold_sessions,NAME,DIR,LEVEL,VIEWS)
define hold_sessions
	rm -rf $(HOLD_SPREAD)/$(1) && mkdir -p $(HOLD_SPREAD)/$(1) && cp $(2)/final.odb $(HOLD_SPREAD)/$(1)/final.odb
	for run in $(SPREAD_SESSIONS); do \
	  set -- $$(echo $$run | tr : ' '); session=$$1; parasitics=$$2; mode=$$3; order=$$4; \
	  sdc="constraints/$(3)_flow.sdc"; [ $$mode = flow ] || sdc="constraints/$(3)_drive.sdc constraints/$(3)_$$mode.sdc"; \
	  out=$(HOLD_SPREAD)/$(1)/$$session$$([ $$session = flow ] && echo _$$parasitics)_$$mode$$([ $$session$$order = flowaround ] && echo _around); \
	  mkdir -p $$out; \
	  $(4) HOLD_SESSION=$$session HOLD_PARASITICS=$$parasitics HOLD_ORDER=$$order HOLD_SDC="$$sdc" HOLD_MODE=$$mode \
	    HOLD_DB=$(HOLD_SPREAD)/$(1)/final.odb \
	    HOLD_SPEF=$(2)/extract/parasitics/fast_1p32V_m40C.spef HOLD_SLOW_SPEF=$(2)/extract/parasitics/slow_1p08V_125C.spef \
	    HOLD_OUT=$$out THREADS=$(THREADS) \
	    $(LAYOUT) scripts/hold_spread.tcl > $$out/session.log 2>&1 || { tail -20 $$out/session.log; exit 1; }; \
	done
endef

hold-spread: $(SPREAD_CH)/extract.done $(SPREAD_TOP)/extract.done
	$(call hold_sessions,$(SPREAD_PARTITION),$(SPREAD_CH),corr_channel,)
	$(call hold_sessions,$(SPREAD_TOP_NAME),$(SPREAD_TOP),coruh_corr,EXTRA_LIBS="views/tdc_4ch_CORNER.lib $(SPREAD_CH)/$(SPREAD_PARTITION)_CORNER.lib")
	$(PYTHON) scripts/hold_spread.py --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --release $(SPREAD_RELEASE) --margin-ps $(SPREAD_MARGIN_PS) \
	  --level $(SPREAD_PARTITION) $(HOLD_SPREAD)/$(SPREAD_PARTITION) $(SPREAD_CH)/final.def \
	    $(SPREAD_CH)/extract/parasitics/typ_1p20V_25C.spef \
	    $(SPREAD_SIGNOFF)/$(SPREAD_PARTITION)/report.json $(SPREAD_SIGNOFF)/$(SPREAD_PARTITION)/power/instances.tsv \
	  --level $(SPREAD_TOP_NAME) $(HOLD_SPREAD)/$(SPREAD_TOP_NAME) $(SPREAD_TOP)/final.def \
	    $(SPREAD_TOP)/extract/parasitics/typ_1p20V_25C.spef \
	    $(SPREAD_SIGNOFF)/$(SPREAD_TOP_NAME)/report.json $(SPREAD_SIGNOFF)/$(SPREAD_TOP_NAME)/power/instances.tsv \
	  --rst $(SPREAD_RST)

.PHONY: rc-fit hold-spread

# Supply pins of two tops by place, layer and net, release 1.3's against the next level's by
# default; both abstracts are compared too when SUPPLY_OLD_LEF and SUPPLY_NEW_LEF are set.
SUPPLY_OLD_DEF ?= $(P8)/final.def
SUPPLY_NEW_DEF ?= $(BUILD)/coruh_corr_p8lp/final.def
SUPPLY_OLD_LEF ?=
SUPPLY_NEW_LEF ?=

supply-pins:
	$(PYTHON) scripts/supply_pins.py $(SUPPLY_OLD_DEF) $(SUPPLY_NEW_DEF) \
	  $(if $(SUPPLY_OLD_LEF)$(SUPPLY_NEW_LEF),--lef $(SUPPLY_OLD_LEF) $(SUPPLY_NEW_LEF))

# The comparison must pass release 1.3's top against itself and against a copy with one shape at
# each place, and fail on a square moved 4 um (with and without the strips) and on a cut DEF.
SUPPLY_FAULTS := $(BUILD)/supply_pins_fault

supply-pins-fault: $(P8)/gds.done
	rm -rf $(SUPPLY_FAULTS) && mkdir -p $(SUPPLY_FAULTS)
	$(PYTHON) scripts/supply_pins.py $(P8)/final.def $(P8)/final.def --lef $(P8)/coruh_corr.lef $(P8)/coruh_corr.lef \
	  > $(SUPPLY_FAULTS)/release_1_3.log
	$(PYTHON) scripts/plant_fault.py supply_strips $(P8)/final.def $(SUPPLY_FAULTS)/strips.def
	$(PYTHON) scripts/supply_pins.py $(P8)/final.def $(SUPPLY_FAULTS)/strips.def > $(SUPPLY_FAULTS)/strips.log
	for copy in moved:added strips_moved:moved; do \
	  name=$${copy%%:*}; item=$${copy#*:}; base=$(P8)/final.def; [ $$name = moved ] || base=$(SUPPLY_FAULTS)/strips.def; \
	  $(PYTHON) scripts/plant_fault.py supply_moved $$base $(SUPPLY_FAULTS)/$$name.def || exit 1; \
	  ! $(PYTHON) scripts/supply_pins.py $(P8)/final.def $(SUPPLY_FAULTS)/$$name.def > $(SUPPLY_FAULTS)/$$name.log \
	    || { echo "$$name: supply_pins passed a bad input"; exit 1; }; \
	  grep "^FAIL $$item def: pin VDD " $(SUPPLY_FAULTS)/$$name.log || { echo "$$name: no FAIL $$item line"; exit 1; }; \
	done
	sed '/^END PINS/,$$d' $(P8)/final.def > $(SUPPLY_FAULTS)/cut.def
	! $(PYTHON) scripts/supply_pins.py $(P8)/final.def $(SUPPLY_FAULTS)/cut.def > $(SUPPLY_FAULTS)/cut.log 2>&1
	grep "^FAIL read:" $(SUPPLY_FAULTS)/cut.log
	rm $(SUPPLY_FAULTS)/*.def

.PHONY: supply-pins supply-pins-fault

# Power of speed grade 8 by unit and by kind. A level's sign-off gives the window of its own
# configuration (release 1.3 the whole workload run, the spin the photon stream), and the study
# configurations the others (signoff/*_stream.toml, *_whole.toml and *_load.toml, run with
# --only power,ir into POWER_STREAM).
POWER_WHOLE ?= $(BUILD)/signoff
POWER_STREAM ?= $(BUILD)/study
POWER_CELL_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_RAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(1)_c2_bm_bist_typ_1p20V_25C.lib
POWER_RAM_LIBS = --ram-liberty $(call POWER_RAM_LIB,1P_256x64) --ram-liberty $(call POWER_RAM_LIB,2P_256x32)

# Report folders of a release: $(call power_reports,NAME,TOP STREAM,TOP WHOLE,TOP LOAD) for a top
# and its partition in the same folder name with the top's level replaced
power_reports = $(foreach pair,stream:$(strip $(2)) whole:$(strip $(3)) load:$(strip $(4)),\
	--reports $(1) top $(firstword $(subst :, ,$(pair))) $(lastword $(subst :, ,$(pair))) \
	--reports $(1) partition $(firstword $(subst :, ,$(pair))) $(subst coruh_corr,corr_channel,$(lastword $(subst :, ,$(pair)))))

POWER_1_3 = --release 1.3 corr_channel_p8 runs/release_1_3.sha256 $(call power_reports,1.3,\
	$(POWER_STREAM)/coruh_corr_p8_stream,$(POWER_WHOLE)/coruh_corr_p8,$(POWER_STREAM)/coruh_corr_p8_load)

# Release 1.5's own reports, which make power-keep-1-5 copies out of the spin's folders before
# release 1.6 takes its levels' names
POWER_KEPT_1_5 ?= $(BUILD)/power_1_5
POWER_1_5 = --release 1.5 corr_channel_p8lp runs/release_1_5.sha256 $(call power_reports,1.5,\
	$(POWER_KEPT_1_5)/coruh_corr_p8lp,$(POWER_KEPT_1_5)/coruh_corr_p8lp_whole,$(POWER_KEPT_1_5)/coruh_corr_p8lp_load)

# The spin's levels as built, release 1.6. Until its layouts exist, POWER_NEW=1.5-live with
# POWER_NEW_HASHES=runs/release_1_5.sha256 and an output in the build folder test the tables on
# release 1.5.
POWER_NEW ?= 1.6
POWER_NEW_HASHES ?= -
POWER_NEW_FOLDERS = $(POWER_WHOLE)/coruh_corr_p8lp $(POWER_STREAM)/coruh_corr_p8lp_whole $(POWER_STREAM)/coruh_corr_p8lp_load
POWER_NEW_REPORTS = --release $(POWER_NEW) corr_channel_p8lp $(POWER_NEW_HASHES) $(call power_reports,$(POWER_NEW),\
	$(word 1,$(POWER_NEW_FOLDERS)),$(word 2,$(POWER_NEW_FOLDERS)),$(word 3,$(POWER_NEW_FOLDERS)))
POWER_SPLIT_OUT ?= runs/power_split_p8lp_tables.rst

# The spin's split against releases 1.3 and 1.5 in the stream, the code load and the whole run,
# once the spin's sign-off and studies have run (make signoff-coruh_corr_p8lp power-studies)
power-split: $(foreach folder,$(POWER_NEW_FOLDERS) $(subst coruh_corr,corr_channel,$(POWER_NEW_FOLDERS)),$(folder)/report.json)
	$(PYTHON) scripts/power_split.py $(POWER_1_3) $(POWER_1_5) $(POWER_NEW_REPORTS) --plan doc/plan.rst \
	    --liberty $(POWER_CELL_LIB) $(POWER_RAM_LIBS) --out $(POWER_SPLIT_OUT)

# Release 1.3 alone, in the stream and the whole run (run record "Power split of speed grade 8")
power-split-p8:
	$(PYTHON) scripts/power_split.py --release 1.3 corr_channel_p8 runs/release_1_3.sha256 \
	    --reports 1.3 top stream $(POWER_STREAM)/coruh_corr_p8_stream --reports 1.3 top whole $(POWER_WHOLE)/coruh_corr_p8 \
	    --reports 1.3 partition stream $(POWER_STREAM)/corr_channel_p8_stream \
	    --reports 1.3 partition whole $(POWER_WHOLE)/corr_channel_p8 \
	    --liberty $(POWER_CELL_LIB) $(POWER_RAM_LIBS) --out runs/power_split_p8_tables.rst

# The block and the partition with every RAM at its access counts, against 90% of release 1.3's
# stream read the same way
POWER_ACCESS = $(PYTHON) scripts/power_access.py $(POWER_RAM_LIBS) --reference-cell corr_channel_p8 \
	--reference $(POWER_STREAM)/coruh_corr_p8_stream $(POWER_STREAM)/corr_channel_p8_stream \
	--reference-hashes runs/release_1_3.sha256
# $(call power_access_levels,STREAM,WHOLE,LOAD) with the top's folders
power_access_levels = $(foreach pair,stream:$(strip $(1)) whole:$(strip $(2)) load:$(strip $(3)),--level $(firstword $(subst :, ,$(pair))) \
	$(lastword $(subst :, ,$(pair))) $(subst coruh_corr,corr_channel,$(lastword $(subst :, ,$(pair)))) corr_channel_p8lp)

power-access:
	$(POWER_ACCESS) --name $(POWER_NEW) --hashes $(POWER_NEW_HASHES) \
	  $(call power_access_levels,$(word 1,$(POWER_NEW_FOLDERS)),$(word 2,$(POWER_NEW_FOLDERS)),$(word 3,$(POWER_NEW_FOLDERS)))

# Keeps what the split reads of release 1.5's six reports, and checks them against its hash list
POWER_KEEP_FILES := report.json power/instances.tsv power/clocks.log activity/activity.tcl ir/*.log

power-keep-1-5:
	[ ! -e $(POWER_KEPT_1_5) ] || { echo "FAIL power-keep-1-5: $(POWER_KEPT_1_5) exists"; exit 1; }
	rm -rf $(POWER_KEPT_1_5).new
	for folder in $(POWER_NEW_FOLDERS) $(subst coruh_corr,corr_channel,$(POWER_NEW_FOLDERS)); do \
	  kept=$(POWER_KEPT_1_5).new/$$(basename $$folder); mkdir -p $$kept/power $$kept/activity $$kept/ir; \
	  for file in $(POWER_KEEP_FILES); do cp -a $$folder/$$file $$kept/$$(dirname $$file)/ || exit 1; done; \
	done
	$(POWER_ACCESS) --name 1.5 --hashes runs/release_1_5.sha256 $(call power_access_levels,$(POWER_KEPT_1_5).new/coruh_corr_p8lp,\
	  $(POWER_KEPT_1_5).new/coruh_corr_p8lp_whole,$(POWER_KEPT_1_5).new/coruh_corr_p8lp_load)
	mv $(POWER_KEPT_1_5).new $(POWER_KEPT_1_5)

.PHONY: power-split power-split-p8 power-access power-keep-1-5

# The study runs of power, each partition before its top: release 1.3 over the photon stream and
# the code load, the spin over the whole run and the code load. The sign-off takes a partition's
# power only from its own sign-off report, so a top study states each partition's figure, which
# scripts/power_macro.py writes from the partition study of the same window.
POWER_STUDY_PAIRS := corr_channel_p8_stream:coruh_corr_p8_stream corr_channel_p8_load:coruh_corr_p8_load \
	corr_channel_p8lp_whole:coruh_corr_p8lp_whole corr_channel_p8lp_load:coruh_corr_p8lp_load
POWER_PARTITION_STUDIES = $(foreach pair,$(POWER_STUDY_PAIRS),$(word 1,$(subst :, ,$(pair))))
POWER_TOP_STUDIES = $(foreach pair,$(POWER_STUDY_PAIRS),$(word 2,$(subst :, ,$(pair))))
power_study = signoff run signoff/$(1).toml --only power,ir -j $(THREADS) --out $(POWER_STREAM)/$(1)
# $(call power_macro,write|check) for every pair
power_macro = $(foreach pair,$(POWER_STUDY_PAIRS),\
	$(PYTHON) scripts/power_macro.py $(1) signoff/$(word 2,$(subst :, ,$(pair))).toml \
	signoff/$(word 1,$(subst :, ,$(pair))).toml $(POWER_STREAM)/$(word 1,$(subst :, ,$(pair)))/report.json &&) true

power-studies: corr_channel_p8 coruh_corr_p8 corr_channel_p8lp coruh_corr_p8lp
	for study in $(POWER_PARTITION_STUDIES); do $(call power_study,$$study) || exit 1; done
	$(call power_macro,write)
	for study in $(POWER_TOP_STUDIES); do $(call power_study,$$study) || exit 1; done

# The committed partition figures of the top studies, written again, or checked against the reports
power-macro:
	$(call power_macro,write)

check-power-macro:
	$(call power_macro,check)

# The check must fail on a partition report whose figure has changed, and the access reading on a
# missing report, on an activity file with an unparsed line and on reports of one release made
# from different layouts
POWER_FAULTS := $(BUILD)/power_faults

power-faults:
	rm -rf $(POWER_FAULTS) && mkdir -p $(POWER_FAULTS)/changed $(POWER_FAULTS)/unparsed/power $(POWER_FAULTS)/unparsed/activity
	sed '0,/"power_mw": [0-9.]*/s//"power_mw": 29.5/' $(POWER_STREAM)/corr_channel_p8lp_whole/report.json \
	  > $(POWER_FAULTS)/changed/report.json
	! cmp -s $(POWER_FAULTS)/changed/report.json $(POWER_STREAM)/corr_channel_p8lp_whole/report.json
	! $(PYTHON) scripts/power_macro.py check signoff/coruh_corr_p8lp_whole.toml signoff/corr_channel_p8lp_whole.toml \
	  $(POWER_FAULTS)/changed/report.json > $(POWER_FAULTS)/changed.log 2>&1
	grep "^FAIL power_macro: .* gives 29.500 mW" $(POWER_FAULTS)/changed.log
	! $(POWER_ACCESS) --name fault --level stream $(word 1,$(POWER_NEW_FOLDERS)) $(POWER_FAULTS)/missing corr_channel_p8lp \
	  > $(POWER_FAULTS)/missing.log 2>&1
	grep "^FAIL power_access: missing $(POWER_FAULTS)/missing/" $(POWER_FAULTS)/missing.log
	partition=$(subst coruh_corr,corr_channel,$(word 1,$(POWER_NEW_FOLDERS))); \
	  cp $$partition/report.json $(POWER_FAULTS)/unparsed/ && cp $$partition/power/instances.tsv $(POWER_FAULTS)/unparsed/power/ && \
	  sed '100s/ {/ (/' $$partition/activity/activity.tcl > $(POWER_FAULTS)/unparsed/activity/activity.tcl
	! $(POWER_ACCESS) --name fault --level stream $(word 1,$(POWER_NEW_FOLDERS)) $(POWER_FAULTS)/unparsed corr_channel_p8lp \
	  > $(POWER_FAULTS)/unparsed.log 2>&1
	grep "^FAIL power_access: .*activity.tcl:100: unparsed line" $(POWER_FAULTS)/unparsed.log
	mkdir -p $(POWER_FAULTS)/mixed/power $(POWER_FAULTS)/mixed/activity
	partition=$(subst coruh_corr,corr_channel,$(word 1,$(POWER_NEW_FOLDERS))); \
	  cp $$partition/power/instances.tsv $(POWER_FAULTS)/mixed/power/ && cp $$partition/activity/activity.tcl $(POWER_FAULTS)/mixed/activity/ && \
	  sed '/final.def"/s/: "\(.\)/: "0\1/' $$partition/report.json > $(POWER_FAULTS)/mixed/report.json
	! $(POWER_ACCESS) --name fault --level stream $(word 1,$(POWER_NEW_FOLDERS)) $(POWER_FAULTS)/mixed corr_channel_p8lp \
	  --level whole $(word 2,$(POWER_NEW_FOLDERS)) $(subst coruh_corr,corr_channel,$(word 2,$(POWER_NEW_FOLDERS))) corr_channel_p8lp \
	  > $(POWER_FAULTS)/mixed.log 2>&1
	grep "^FAIL power_access: .* of release fault were made from different .*final.def" $(POWER_FAULTS)/mixed.log

.PHONY: power-studies power-macro check-power-macro power-faults

# Hold buffers of release 1.3 and of the spin at both levels, in both windows (make power-studies
# and both sign-off runs first)
HOLD_BUFFER_LEVELS = "corr_channel_p8, whole run" $(CH8)/final.def $(POWER_WHOLE)/corr_channel_p8 \
	"corr_channel_p8, stream" $(CH8)/final.def $(POWER_STREAM)/corr_channel_p8_stream \
	"corr_channel_p8lp, whole run" $(CHLP)/final.def $(POWER_STREAM)/corr_channel_p8lp_whole \
	"corr_channel_p8lp, stream" $(CHLP)/final.def $(POWER_WHOLE)/corr_channel_p8lp \
	"coruh_corr_p8, whole run" $(P8)/final.def $(POWER_WHOLE)/coruh_corr_p8 \
	"coruh_corr_p8, stream" $(P8)/final.def $(POWER_STREAM)/coruh_corr_p8_stream \
	"coruh_corr_p8lp, whole run" $(LP)/final.def $(POWER_STREAM)/coruh_corr_p8lp_whole \
	"coruh_corr_p8lp, stream" $(LP)/final.def $(POWER_WHOLE)/coruh_corr_p8lp

hold-buffers:
	set -- $(HOLD_BUFFER_LEVELS); levels=; \
	  while [ $$# -gt 0 ]; do levels="$$levels --level '$$1' $$2 $$3/power/instances.tsv"; shift 3; done; \
	  eval $(PYTHON) scripts/hold_buffers.py --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $$levels --rst runs/new_base_p8_buffers.rst

.PHONY: hold-buffers

.PHONY: pictures-eco2 ci-eco2 eco2-src eco2-synth eco2 eco2-table signoff-coruh_corr_p8_eco2 eco2-checks signoff-eco2 handoff-eco2 eco1-src eco1-synth eco1 check-release-1-2 signoff-coruh_corr_eco1 eco1-checks ci-eco1 ci-p8 p8-checks p8-antenna \
	signoff-corr_channel_p8 signoff-coruh_corr_p8 signoff-p8 handoff-p8-files handoff-p8 cases check-cases test-model bench bench-sizes corr_channel ci-flow check-floorplan equiv-corr_channel early ci \
	scan-shift top-scan-shift clock-tree four-state refine-timing signoff-corr_channel coruh_corr signoff-coruh_corr top-checks signoff handoff \
	top-timing top-layout top-floorplan partition-checks \
	pictures pictures-p8 antenna-strict congestion-pictures \
	handoff-files check-views
