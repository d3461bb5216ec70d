BASELINE_DIR = build/baseline
BASELINE_SRC = $(BASELINE_DIR)/src
BASELINE_BUILD = $(BASELINE_SRC)/build
BASELINE_SIGNOFF = $(abspath $(BASELINE_DIR))/signoff
BASELINE_FLAT = $(BASELINE_DIR)/flat
BASELINE_COMMIT = 8921331
BASELINE_JOBS = 3
BASELINE_SEED ?=

# The release's stage stamps hold its thread count, so the old tree is made
# with that count. With equal stamps no stage runs, and the layouts are the
# release's own.
BASELINE_RELEASE_THREADS = 8

# digests of release 1.1's final layouts, from its release record
BASELINE_DIGESTS = \
  c24988d1f3b6ffbdbdeb61248d7dbc53f12b301bd12cdc4fbc18388e40fb5610 build/xtc_tile/final.def \
  ac1bb7e02a198978dc8945db22ddaa54b0a383d0c3903981265fdeaf5fc9f5e0 build/xtc_tile/final.gds \
  fe583f572beac99fbe8c763207a10da57dd333b9f2a29782e12ccb9d96d4788e build/adair_xtc/final.def \
  452aa50e5cf39a2acb42cbbef0709100ce4d9d35aef6f4dcc4c6e03911c8758c build/adair_xtc/final.gds

# $(call baseline_digest_check,ROOT) fails unless every layout under ROOT has
# its release digest
baseline_digest_check = printf '%s  %s\n' $(BASELINE_DIGESTS) | (cd $(1) && sha256sum --strict -c -) || \
  { echo "FAIL baseline layouts: $(1) does not hold release 1.1's layouts"; false; }

# $(call baseline_stamp_check,ROOT) fails when an input of a stamped stage
# under ROOT differs from its stamp
baseline_stamp_check = (cd $(1) && cat build/*/stamps/*.sha | sha256sum --quiet -c -) || \
  { echo "FAIL baseline layouts: a stage input under $(1) differs from its stamp"; false; }

# this tree's constraints and the 1.2 GHz grade's sign-off files, laid over the old one
BASELINE_OVERLAY = $(wildcard constraints/*.sdc) signoff/xtc_tile_1200.toml signoff/adair_xtc_1200.toml \
  signoff/adair_xtc.sources.toml $(wildcard signoff/*_1200.limits.toml) $(wildcard designs/*_1200.json)
BASELINE_TOMLS = signoff/xtc_tile_1200.toml signoff/adair_xtc_1200.toml

.PHONY: baseline_1200 baseline_layouts baseline_overlay baseline_signoff baseline_flat baseline_classes \
  baseline_classes_1062 baseline_bad

# The whole record: layouts, both sign-off runs, flat timing and the
# classes, in that order. The steps can also be made one by one, and
# baseline_classes alone reads what the last runs left.
baseline_1200: baseline_overlay
	$(call baseline_run,xtc_tile_1200)
	$(call baseline_run,adair_xtc_1200)
	$(foreach corner,$(BASELINE_FLAT_CORNERS),($(call baseline_flat_run,$(corner))) && ) true
	$(MAKE) --no-print-directory baseline_classes

# Release 1.1's tree is exported afresh on every run. A seed folder, such as
# the build folder of a release run, is copied in once. Where the build
# folder holds stamps, every stamped input is checked first, so that a stale
# input stops the target instead of rebuilding a level.
baseline_layouts:
	mkdir -p $(BASELINE_SRC)
	find $(BASELINE_SRC) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git archive $(BASELINE_COMMIT) | tar -x -C $(BASELINE_SRC)
	git log -1 --format='%h %s' $(BASELINE_COMMIT) | cut -c1-60
	$(if $(BASELINE_SEED),test -d $(BASELINE_BUILD)/xtc_tile || { mkdir -p $(BASELINE_BUILD) && \
	  cp -a $(BASELINE_SEED)/xtc_tile $(BASELINE_SEED)/adair_xtc $(BASELINE_BUILD)/; })
	if ls $(BASELINE_BUILD)/*/stamps/*.sha > /dev/null 2>&1; then $(call baseline_stamp_check,$(BASELINE_SRC)); fi
	$(MAKE) --no-print-directory -C $(BASELINE_SRC) -j $(BASELINE_JOBS) THREADS=$(BASELINE_RELEASE_THREADS) \
	  tile_gds tile_views top_gds top_views
	$(call baseline_digest_check,$(BASELINE_SRC))

# The 1.2 GHz configurations read the old tree's layouts, views and sources.
baseline_overlay: baseline_layouts
	cp --parents $(BASELINE_OVERLAY) $(BASELINE_SRC)/
	$(PYTHON) checks/path_classes.py files --root $(BASELINE_SRC) $(BASELINE_TOMLS)

# One sign-off run at a time. A verdict of FAIL is expected, because the
# slack is short, but a configuration that can't be read stops the target.
# $(call baseline_run,NAME)
baseline_run = mkdir -p $(BASELINE_SIGNOFF) && cd $(BASELINE_SRC) && \
  $(SIGNOFF) run signoff/$(1).toml --only timing -j $(BASELINE_JOBS) --out $(BASELINE_SIGNOFF)/$(1) \
  > $(BASELINE_SIGNOFF)/$(1).log 2>&1; status=$$?; tail -n 15 $(BASELINE_SIGNOFF)/$(1).log; test $$status -le 1

baseline_signoff: baseline_overlay
	$(call baseline_run,xtc_tile_1200)
	$(call baseline_run,adair_xtc_1200)

# Flat timing of the old layouts at the 1.2 GHz grade, as the flat timing
# check runs it. Its setup and hold items may fail, since the deficits are
# what is wanted, but every other item must pass and the slack line must be
# there.
BASELINE_FLAT_MODE = func_1200
BASELINE_FLAT_CORNERS = ss ff
# $(call baseline_flat_run,CORNER)
baseline_flat_run = mkdir -p $(BASELINE_FLAT) && \
  FLOW_HOME=$(FLOW_HOME) CORNER=$(1) KIT_VTS='$(CHECK_VTS)' MACRO_LIBS='$(SRAM_LIBS)' TOP=adair_xtc BLOCK=xtc_tile \
  TOP_NETLIST=$(BASELINE_BUILD)/adair_xtc/final.v TOP_SPEF=$(BASELINE_BUILD)/adair_xtc/adair_xtc_$(1).spef \
  BLOCK_NETLIST=$(BASELINE_BUILD)/xtc_tile/final.v BLOCK_SPEF=$(BASELINE_BUILD)/xtc_tile/xtc_tile_$(1).spef \
  SDC_FILE=constraints/adair_xtc.$(BASELINE_FLAT_MODE).sdc MODE=$(BASELINE_FLAT_MODE) PROPAGATED=1 \
  REPORT_DIR=$(BASELINE_FLAT) $(STA) -threads $(BASELINE_JOBS) -no_splash -exit checks/flat_timing.tcl \
  > $(BASELINE_FLAT)/$(BASELINE_FLAT_MODE)_$(1).log 2>&1; \
  grep -E '^(PASS|FAIL|slack) |^flat timing' $(BASELINE_FLAT)/$(BASELINE_FLAT_MODE)_$(1).log \
  > $(BASELINE_FLAT)/$(BASELINE_FLAT_MODE)_$(1).txt; cat $(BASELINE_FLAT)/$(BASELINE_FLAT_MODE)_$(1).txt; \
  $(call flat_parsed,$(BASELINE_FLAT_MODE),$(BASELINE_FLAT)/$(BASELINE_FLAT_MODE)_$(1).txt) && \
  ! grep -E '^FAIL' $(BASELINE_FLAT)/$(BASELINE_FLAT_MODE)_$(1).txt | grep -vE '^FAIL \S+ (setup|hold) at '

baseline_flat: baseline_overlay
	$(foreach corner,$(BASELINE_FLAT_CORNERS),($(call baseline_flat_run,$(corner))) && ) true

# worst paths of every class in every session, at the 1.2 GHz grade
BASELINE_SESSIONS = $(foreach name,xtc_tile_1200 adair_xtc_1200,$(foreach mode,func shift,\
  $(foreach corner,SS TT FF,$(name):$(mode):$(corner)))) $(foreach corner,SS FF,flat:$(BASELINE_FLAT_MODE):$(corner))

# endpoints of the paths that the 1.2 GHz plan estimated from the 1.0 sign-off
BASELINE_WATCH = multiply=u_lane.product_q lms=u_lms.partial_ deskew=u_deskew.gen_fifo.*write_pointer_q \
  core_flag=core_flag_q
baseline_classes:
	$(PYTHON) checks/path_classes.py report --period 833 \
	  --signoff xtc_tile_1200=$(BASELINE_SIGNOFF)/xtc_tile_1200 --signoff adair_xtc_1200=$(BASELINE_SIGNOFF)/adair_xtc_1200 \
	  $(foreach corner,$(BASELINE_FLAT_CORNERS),--flat $(BASELINE_FLAT)/$(BASELINE_FLAT_MODE)_$(corner)) \
	  $(foreach session,$(BASELINE_SESSIONS),--require '$(subst :, ,$(session))') \
	  $(foreach watch,$(BASELINE_WATCH),--watch '$(watch)') \
	  > $(BASELINE_DIR)/path_classes.txt.new || { cat $(BASELINE_DIR)/path_classes.txt.new; exit 1; }
	mv $(BASELINE_DIR)/path_classes.txt.new $(BASELINE_DIR)/path_classes.txt
	cat $(BASELINE_DIR)/path_classes.txt

# The same classes from the release's own sign-off at the 1.0625 GHz grade,
# for the loss of each class. BASELINE_RELEASE_SIGNOFF names that run's
# sign-off folder, which holds xtc_tile and adair_xtc.
BASELINE_RELEASE_SIGNOFF ?=
baseline_classes_1062:
	test -n "$(BASELINE_RELEASE_SIGNOFF)" || { echo "FAIL baseline classes: BASELINE_RELEASE_SIGNOFF is not set"; false; }
	$(PYTHON) checks/path_classes.py report --period 941 \
	  --signoff xtc_tile=$(BASELINE_RELEASE_SIGNOFF)/xtc_tile --signoff adair_xtc=$(BASELINE_RELEASE_SIGNOFF)/adair_xtc \
	  $(foreach session,$(filter-out flat:%,$(subst _1200:,:,$(BASELINE_SESSIONS))),--require '$(subst :, ,$(session))') \
	  $(foreach watch,$(BASELINE_WATCH),--watch '$(watch)') \
	  > $(BASELINE_DIR)/path_classes_1062.txt.new || { cat $(BASELINE_DIR)/path_classes_1062.txt.new; exit 1; }
	mv $(BASELINE_DIR)/path_classes_1062.txt.new $(BASELINE_DIR)/path_classes_1062.txt
	grep -E '^(session|class|watch) .* func SS' $(BASELINE_DIR)/path_classes_1062.txt

checks_bad: baseline_bad

# Bad cases: layouts that are not the release's, a stamp that its input
# does not match, a configuration that names a missing file, a table with a
# short slack row, a session that sign-off did not time, and flat timing
# whose path report disagrees with its slack line. The good folder passes
# first.
BASELINE_BAD = $(CHECK_BAD_DIR)/baseline
baseline_bad:
	mkdir -p $(BASELINE_BAD)
	$(call baseline_digest_check,tests/cases) > $(BASELINE_BAD)/digests.txt 2>&1; test $$? = 1
	grep -q '^FAIL baseline layouts: tests/cases does not hold' $(BASELINE_BAD)/digests.txt
	$(call baseline_stamp_check,tests/cases/path_classes_stamps) > $(BASELINE_BAD)/stamps.txt 2>&1; test $$? = 1
	grep -q '^FAIL baseline layouts: a stage input under tests/cases/path_classes_stamps differs' $(BASELINE_BAD)/stamps.txt
	! $(PYTHON) checks/path_classes.py files --root tests/cases path_classes_files.toml > $(BASELINE_BAD)/files.txt
	grep -q '^FAIL files: path_classes_files.toml names build/xtc_tile/final.def' $(BASELINE_BAD)/files.txt
	$(PYTHON) checks/path_classes.py report --period 833 --signoff case=tests/cases/path_classes_good \
	  --require 'case func SS' > $(BASELINE_BAD)/good.txt
	grep -q '^class case func SS clk: worst -57.3 ps, 1 of 1 endpoints negative' $(BASELINE_BAD)/good.txt
	! $(PYTHON) checks/path_classes.py report --period 833 --signoff case=tests/cases/path_classes_unparsed \
	  > $(BASELINE_BAD)/unparsed.txt
	grep -q '^FAIL path classes: .*sta.tsv:7: a slack row has 6 fields' $(BASELINE_BAD)/unparsed.txt
	! $(PYTHON) checks/path_classes.py report --period 833 --signoff case=tests/cases/path_classes_good \
	  --require 'case func FF' > $(BASELINE_BAD)/missing.txt
	grep -q '^FAIL path classes: session case func FF is missing' $(BASELINE_BAD)/missing.txt
	! $(PYTHON) checks/path_classes.py report --period 833 --flat tests/cases/path_classes_flat > $(BASELINE_BAD)/flat.txt
	grep -q '^FAIL path classes: flat timing: worst path -60.0 ps' $(BASELINE_BAD)/flat.txt
	cat $(BASELINE_BAD)/*.txt

# Pins of this tree's hand-off LEFs against release 1.1's, for the
# integration notes. It fails only on a LEF that it cannot read.
pin_changes: baseline_layouts
	mkdir -p $(CHECK_TOP_DIR)
	$(foreach level,xtc_tile adair_xtc,$(PYTHON) checks/lef_pins.py --before $(BASELINE_BUILD)/$(level)/$(level).lef \
	  --after build/$(level)/$(level).lef > $(CHECK_TOP_DIR)/pin_changes_$(level).txt && ) true
	tail -n 1 $(CHECK_TOP_DIR)/pin_changes_*.txt

# a LEF with no macro in it
pin_changes_bad:
	mkdir -p $(BASELINE_BAD)
	! $(PYTHON) checks/lef_pins.py --before tests/cases/lef_pins_empty.lef --after tests/cases/lef_pins_empty.lef \
	  > $(BASELINE_BAD)/pin_changes.txt
	grep -q '^FAIL pin changes: no MACRO in tests/cases/lef_pins_empty.lef$$' $(BASELINE_BAD)/pin_changes.txt

checks_bad: pin_changes_bad
.PHONY: pin_changes pin_changes_bad
