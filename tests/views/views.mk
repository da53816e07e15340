# CHECKS OF THE TIMING MODELS
# Each corner's Liberty model of each mode against the layout it was written
# from, timed with that corner's libraries and SPEF and the mode's model
# constraints: setup and hold at the inputs, the late and early
# clock-to-output at the outputs. The functional models are asmrx_CORNER.lib
# and the shift models asmrx_shift_CORNER.lib. Any views folder and database
# can be named, for example the ECO revision's:
#   make check-liberty LIBERTY_CHECK_VIEWS=build/views_eco LIBERTY_CHECK_DATABASE=build/eco/layout/eco_2_route.odb
LIBERTY_CHECK_VIEWS    ?= $(VIEWS)
LIBERTY_CHECK_DATABASE ?= $(FLOW)/6_final.odb
LIBERTY_CHECK_CORNERS  ?= slow typ fast
LIBERTY_CHECK_MODES    ?= func shift
LIBERTY_CHECK_OUT      ?= build/liberty_check/$(subst /,_,$(LIBERTY_CHECK_VIEWS))
LIBERTY_CHECK_TIMEOUT  ?= 600
# $(1) mode: the model's file name prefix and its constraints
liberty_prefix          = asmrx_$(if $(filter shift,$(1)),shift_)
LIBERTY_CHECK_INPUTS    = $(LIBERTY_CHECK_DATABASE) \
                          $(foreach mode,$(LIBERTY_CHECK_MODES),$(LIBERTY_CHECK_VIEWS)/$(call liberty_prefix,$(mode))model.sdc \
                            $(foreach corner,$(LIBERTY_CHECK_CORNERS),$(LIBERTY_CHECK_VIEWS)/$(call liberty_prefix,$(mode))$(corner).lib)) \
                          $(foreach corner,$(LIBERTY_CHECK_CORNERS),$(LIBERTY_CHECK_VIEWS)/asmrx_$(corner).spef)

.PHONY: check-liberty check-liberty-eco check-liberty-eco2 check-liberty-bad

# $(1) corner of the layout's timing, $(2) model, $(3) output prefix, $(4)
# mode, whose model constraints time the layout. The timer session fails on
# a constraint that matches nothing, as the flow's stages do.
liberty_check = rm -f $(3).figures $(3).ports; \
	echo "=== $(2) in $(4) mode at the $(1) corner"; \
	sdc=asmrx_model.sdc; [ "$(4)" = func ] || sdc="asmrx_"$(4)"_model.sdc"; \
	if CHECK_CORNER=$(1) CHECK_DATABASE=$(LIBERTY_CHECK_DATABASE) CHECK_SDC=$(LIBERTY_CHECK_VIEWS)/$$sdc \
	     CHECK_SPEF=$(LIBERTY_CHECK_VIEWS)/asmrx_$(1).spef CHECK_FIGURES=$(3).figures \
	     timeout $(LIBERTY_CHECK_TIMEOUT) $(PNR) $(PNR_FLAGS) tests/views/port_figures.tcl > $(3).log 2>&1 && \
	   ! grep -q -E 'STA-03(6[0-9]|7[0-9])|STA-0471|not found' $(3).log; then \
	  python3 tests/views/check_liberty.py --mode $(4) --liberty $(2) --figures $(3).figures --details $(3).ports; \
	else \
	  echo "FAIL $(1): the timer session failed or left a constraint unmatched (log $(3).log)"; false; \
	fi

check-liberty: $(LIBERTY_CHECK_INPUTS)
	@mkdir -p $(LIBERTY_CHECK_OUT)
	@failed=0; \
	for mode in $(LIBERTY_CHECK_MODES); do \
	  prefix=asmrx_; [ $$mode = func ] || prefix=asmrx_$${mode}_; \
	  for corner in $(LIBERTY_CHECK_CORNERS); do \
	    { $(call liberty_check,$$corner,$(LIBERTY_CHECK_VIEWS)/$$prefix$$corner.lib,$(LIBERTY_CHECK_OUT)/$${mode}_$$corner,$$mode); } || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "check-liberty: $$(($(words $(LIBERTY_CHECK_MODES)) * $(words $(LIBERTY_CHECK_CORNERS)) - failed)) models passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The ECO revision's models against the ECO layout.
check-liberty-eco:
	$(MAKE) --no-print-directory check-liberty LIBERTY_CHECK_VIEWS=$(VIEWS_ECO) LIBERTY_CHECK_DATABASE=$(ECO_LAYOUT)/eco_2_route.odb

check-liberty-eco2:
	$(MAKE) --no-print-directory check-liberty LIBERTY_CHECK_VIEWS=$(VIEWS_ECO2) LIBERTY_CHECK_DATABASE=$(ECO2_LAYOUT)/eco2_2_route.odb

# The check must fail on six bad models of the base layout: the fast
# model against the layout timed at the slow corner, in every interface; a
# slow model written from the nominal SPEF, whose capacitance lacks the slow
# corner's 12%, in most interfaces; a model that is not there; two copies of
# the fast model, one without its hold arcs and one with every hold arc
# 50 ps later, in the four interfaces with a hold check; and the fast
# functional model taken for the shift model, which has no arc at the scan
# ports.
LIBERTY_CHECK_BAD := build/liberty_check/bad

# $(1) name, $(2) model, $(3) corner, $(4) mode, functional if not given
liberty_must_fail = status=0; { $(call liberty_check,$(3),$(2),$(LIBERTY_CHECK_BAD)/$(1),$(or $(4),func)); } \
	  > $(LIBERTY_CHECK_BAD)/$(1).out 2>&1 || status=$$?; \
	cat $(LIBERTY_CHECK_BAD)/$(1).out; \
	test $$status -ne 0

# $(1) model, $(2) shift of its hold arcs in ns, or "none" to drop them, $(3)
# the bad model. Each timing group of the model holds table groups but no
# deeper ones, which the pattern relies on.
spoil_hold = python3 -c 'import re, sys; \
	source, shift, target = sys.argv[1:]; \
	number = re.compile(r"-?[0-9]+[.]?[0-9]*(e[-+]?[0-9]+)?"); \
	moved = lambda table: number.sub(lambda value: "%.5f" % (float(value.group()) + float(shift)), table.group()); \
	spoiled = lambda group: group.group() if "hold_rising" not in group.group() else "" if shift == "none" else re.sub(r"values *[(][^)]*[)]", moved, group.group()); \
	open(target, "w").write(re.sub(r"\n *timing *[(] *[)] *[{][^{}]*([{][^{}]*[}][^{}]*)*[}]", spoiled, open(source).read()))' $(1) $(2) $(3)

check-liberty-bad: LIBERTY_CHECK_VIEWS = $(VIEWS)
check-liberty-bad: LIBERTY_CHECK_DATABASE = $(FLOW)/6_final.odb
check-liberty-bad: $(FLOW)/6_final.odb $(addprefix $(VIEWS)/,asmrx_model.sdc asmrx_shift_model.sdc asmrx_slow.spef asmrx_typ.spef asmrx_fast.spef asmrx_fast.lib)
	@rm -rf $(LIBERTY_CHECK_BAD) && mkdir -p $(LIBERTY_CHECK_BAD)
	@$(call liberty_must_fail,fast_at_slow,$(VIEWS)/asmrx_fast.lib,slow); \
	grep -m1 -E '^FAIL slow sample inputs setup: s_axis_t(data|valid)\[[0-9]+\] (rise|fall): model' $(LIBERTY_CHECK_BAD)/fast_at_slow.out; \
	grep -m1 -E '^FAIL slow message outputs delay: m_axis_t[a-z]+(\[[0-9]+\])? (rise|fall): model' $(LIBERTY_CHECK_BAD)/fast_at_slow.out; \
	grep -E '^slow: 2 interfaces passed, 10 failed$$' $(LIBERTY_CHECK_BAD)/fast_at_slow.out
	VIEW_DATABASE=$(FLOW)/6_final.odb VIEW_CORNER=slow VIEW_SDC=$(VIEWS)/asmrx_model.sdc VIEW_SPEF=$(VIEWS)/asmrx_typ.spef VIEW_LIBERTY=$(LIBERTY_CHECK_BAD)/nominal_spef.lib \
	  $(PNR) $(PNR_FLAGS) flow/timing_model.tcl > $(LIBERTY_CHECK_BAD)/nominal_spef_model.log 2>&1 || { tail -20 $(LIBERTY_CHECK_BAD)/nominal_spef_model.log; exit 1; }
	@$(call liberty_must_fail,nominal_spef,$(LIBERTY_CHECK_BAD)/nominal_spef.lib,slow); \
	grep -m1 -E '^FAIL slow sample ready delay: s_axis_tready\[[0-9]+\] (rise|fall): model' $(LIBERTY_CHECK_BAD)/nominal_spef.out; \
	grep -m1 -E '^FAIL slow message outputs delay: m_axis_t[a-z]+(\[[0-9]+\])? (rise|fall): model' $(LIBERTY_CHECK_BAD)/nominal_spef.out
	@$(call liberty_must_fail,absent,$(LIBERTY_CHECK_BAD)/absent.lib,slow); \
	grep -E '^FAIL cannot compare: .*absent.lib' $(LIBERTY_CHECK_BAD)/absent.out
# hold arcs dropped, then moved
	$(call spoil_hold,$(VIEWS)/asmrx_fast.lib,none,$(LIBERTY_CHECK_BAD)/no_hold.lib)
	! grep -q hold_rising $(LIBERTY_CHECK_BAD)/no_hold.lib
	@$(call liberty_must_fail,no_hold,$(LIBERTY_CHECK_BAD)/no_hold.lib,fast); \
	grep -m1 -E '^FAIL fast sample inputs hold: s_axis_t(data|valid)\[[0-9]+\] (rise|fall): the layout times it against clk, the model has no hold_rising arc$$' $(LIBERTY_CHECK_BAD)/no_hold.out; \
	grep -E '^fast: 8 interfaces passed, 4 failed$$' $(LIBERTY_CHECK_BAD)/no_hold.out
	$(call spoil_hold,$(VIEWS)/asmrx_fast.lib,0.050,$(LIBERTY_CHECK_BAD)/late_hold.lib)
	test $$(grep -c hold_rising $(LIBERTY_CHECK_BAD)/late_hold.lib) -eq $$(grep -c hold_rising $(VIEWS)/asmrx_fast.lib)
	@$(call liberty_must_fail,late_hold,$(LIBERTY_CHECK_BAD)/late_hold.lib,fast); \
	grep -m1 -E '^FAIL fast sample inputs hold: s_axis_t(data|valid)\[[0-9]+\] (rise|fall): model [0-9.]+, timer [0-9.]+, difference \+0[.]0[3-6][0-9]{2} ns$$' $(LIBERTY_CHECK_BAD)/late_hold.out; \
	grep -E '^fast: 8 interfaces passed, 4 failed$$' $(LIBERTY_CHECK_BAD)/late_hold.out
# the functional model in shift mode
	@$(call liberty_must_fail,functional_in_shift,$(VIEWS)/asmrx_fast.lib,fast,shift); \
	grep -m1 -E '^FAIL fast scan inputs setup: scan_in\[[0-7]\] (rise|fall): the layout times it against p?clk, the model has no setup_rising arc$$' $(LIBERTY_CHECK_BAD)/functional_in_shift.out; \
	grep -m1 -E '^FAIL fast scan inputs hold: scan_in\[[0-7]\] (rise|fall): the layout times it against p?clk, the model has no hold_rising arc$$' $(LIBERTY_CHECK_BAD)/functional_in_shift.out; \
	grep -m1 -E '^FAIL fast scan outputs delay: scan_out\[[0-7]\] (rise|fall): the layout times it against p?clk, the model has no rising_edge arc$$' $(LIBERTY_CHECK_BAD)/functional_in_shift.out; \
	grep -m1 -E '^FAIL fast scan outputs early: scan_out\[[0-7]\] (rise|fall): the layout times it against p?clk, the model has no rising_edge arc$$' $(LIBERTY_CHECK_BAD)/functional_in_shift.out
	@echo "check-liberty-bad: every bad model failed"

# VIEWS AGAINST RELEASE 1.4
# The base, ECO and ECO2 views against the digests of release 1.4's build,
# so that no earlier build is needed. COMPARE_1_4_VIEWS names the three
# folders in that order, for example release 1.4's own:
#   make compare-views-1-4 COMPARE_1_4_VIEWS="$(addprefix /var/cache/asmrx-release14/,views views_eco views_eco2)"
# The manifest is written again from a release build with
#   $PYTHON_EXE scripts/compare_views.py --write-manifest tests/views/release_1_4.manifest base=DIR eco=DIR eco2=DIR
COMPARE_1_4_MANIFEST  := tests/views/release_1_4.manifest
COMPARE_1_4_VIEWS     ?= $(VIEWS) $(VIEWS_ECO) $(VIEWS_ECO2)
COMPARE_1_4_REVISIONS := base eco eco2
COMPARE_1_4_BAD       := build/views_bad_1_4
compare_1_4 = $${PYTHON_EXE:-python3} scripts/compare_views.py --jobs $(THREADS) --manifest

.PHONY: compare-views-1-4 compare-views-1-4-bad

# The folders are no prerequisites, so that the comparison never builds views.
# A missing file fails the comparison instead.
compare-views-1-4: $(COMPARE_1_4_MANIFEST) scripts/compare_views.py
	@test $(words $(COMPARE_1_4_VIEWS)) -eq 3 || { echo "compare-views-1-4: COMPARE_1_4_VIEWS must name the base, ECO and ECO2 folders"; exit 1; }
	$(compare_1_4) $(COMPARE_1_4_MANIFEST) $(join $(addsuffix =,$(COMPARE_1_4_REVISIONS)),$(COMPARE_1_4_VIEWS))

# The comparison must fail on five wrong inputs: the ECO views against the
# base's entries, a copy of the base views with one pin moved to another
# layer, a copy without its typical model, a manifest with a line that does
# not parse, and one without the base's abstract. The copies link the base's other files.
compare_1_4_base = $(abspath $(word 1,$(COMPARE_1_4_VIEWS)))
compare_1_4_eco  = $(word 2,$(COMPARE_1_4_VIEWS))
compare_1_4_section = sed -n '\|^=== $(1) against base |,/^compare-views:/p' $(COMPARE_1_4_BAD)/compare.log

compare-views-1-4-bad: $(COMPARE_1_4_MANIFEST) scripts/compare_views.py
	@test $(words $(COMPARE_1_4_VIEWS)) -eq 3 || { echo "compare-views-1-4-bad: COMPARE_1_4_VIEWS must name the base, ECO and ECO2 folders"; exit 1; }
	rm -rf $(COMPARE_1_4_BAD) && mkdir -p $(COMPARE_1_4_BAD)/altered $(COMPARE_1_4_BAD)/missing
	for name in $(notdir $(call view_files,.)); do \
	  ln -s $(compare_1_4_base)/$$name $(COMPARE_1_4_BAD)/altered/$$name; \
	  ln -s $(compare_1_4_base)/$$name $(COMPARE_1_4_BAD)/missing/$$name; \
	done
	rm $(COMPARE_1_4_BAD)/altered/asmrx.pins $(COMPARE_1_4_BAD)/missing/asmrx_typ.lib
	sed -E '0,/ Metal3 /s// Metal4 /' $(compare_1_4_base)/asmrx.pins > $(COMPARE_1_4_BAD)/altered/asmrx.pins
	! cmp -s $(compare_1_4_base)/asmrx.pins $(COMPARE_1_4_BAD)/altered/asmrx.pins

# wrong folders
	! $(compare_1_4) $(COMPARE_1_4_MANIFEST) base=$(compare_1_4_eco) base=$(COMPARE_1_4_BAD)/altered base=$(COMPARE_1_4_BAD)/missing \
	  > $(COMPARE_1_4_BAD)/compare.log 2>&1
	cat $(COMPARE_1_4_BAD)/compare.log
	$(call compare_1_4_section,$(compare_1_4_eco)) > $(COMPARE_1_4_BAD)/eco.log
	grep -q -E '^DIFFERS asmrx\.gds \(layout sha256 [0-9a-f]{12}, manifest [0-9a-f]{12}\)$$' $(COMPARE_1_4_BAD)/eco.log
	grep -q -E '^DIFFERS asmrx\.v \(sha256 ' $(COMPARE_1_4_BAD)/eco.log
	grep -q -E '^DIFFERS asmrx_slow\.spef \(sha256 ' $(COMPARE_1_4_BAD)/eco.log
	grep -q -E '^same asmrx\.lef \(sha256 ' $(COMPARE_1_4_BAD)/eco.log
	grep -q -E '^compare-views: 5 of 13 files of $(compare_1_4_eco) the same as base$$' $(COMPARE_1_4_BAD)/eco.log
	$(call compare_1_4_section,$(COMPARE_1_4_BAD)/altered) > $(COMPARE_1_4_BAD)/altered.log
	grep -q -E '^DIFFERS asmrx\.pins \(sha256 [0-9a-f]{12}, manifest [0-9a-f]{12}\)$$' $(COMPARE_1_4_BAD)/altered.log
	grep -q -E '^same asmrx\.gds \(layout sha256 ' $(COMPARE_1_4_BAD)/altered.log
	grep -q -E '^compare-views: 12 of 13 files of $(COMPARE_1_4_BAD)/altered the same as base$$' $(COMPARE_1_4_BAD)/altered.log
	$(call compare_1_4_section,$(COMPARE_1_4_BAD)/missing) > $(COMPARE_1_4_BAD)/missing.log
	grep -q -E '^MISSING asmrx_typ\.lib: $(COMPARE_1_4_BAD)/missing/asmrx_typ\.lib$$' $(COMPARE_1_4_BAD)/missing.log
	grep -q -E '^compare-views: 12 of 13 files of $(COMPARE_1_4_BAD)/missing the same as base$$' $(COMPARE_1_4_BAD)/missing.log

# wrong manifest
	sed -E 's/^(base asmrx\.lef sha256 )[0-9a-f]+$$/\1not-a-digest/' $(COMPARE_1_4_MANIFEST) > $(COMPARE_1_4_BAD)/unparsed.manifest
	! cmp -s $(COMPARE_1_4_MANIFEST) $(COMPARE_1_4_BAD)/unparsed.manifest
	! $(compare_1_4) $(COMPARE_1_4_BAD)/unparsed.manifest base=$(compare_1_4_base) > $(COMPARE_1_4_BAD)/unparsed.log 2>&1
	cat $(COMPARE_1_4_BAD)/unparsed.log
	grep -q -E '^UNPARSED $(COMPARE_1_4_BAD)/unparsed\.manifest:[0-9]+: base asmrx\.lef sha256 not-a-digest$$' $(COMPARE_1_4_BAD)/unparsed.log
# a manifest without the base's abstract, which only the shift models may lack
	grep -v '^base asmrx\.lef ' $(COMPARE_1_4_MANIFEST) > $(COMPARE_1_4_BAD)/short.manifest
	test $$(grep -c . $(COMPARE_1_4_BAD)/short.manifest) -eq $$(($$(grep -c . $(COMPARE_1_4_MANIFEST)) - 1))
	! $(compare_1_4) $(COMPARE_1_4_BAD)/short.manifest base=$(compare_1_4_base) > $(COMPARE_1_4_BAD)/short.log 2>&1
	cat $(COMPARE_1_4_BAD)/short.log
	grep -q -E '^MISSING asmrx\.lef: $(COMPARE_1_4_BAD)/short\.manifest$$' $(COMPARE_1_4_BAD)/short.log
	grep -q -E '^NOT IN MANIFEST asmrx_shift_slow\.lib: not compared$$' $(COMPARE_1_4_BAD)/short.log
	grep -q -E '^compare-views: 12 of 13 files of $(compare_1_4_base) the same as base$$' $(COMPARE_1_4_BAD)/short.log
	@echo "compare-views-1-4-bad: every wrong input failed"
