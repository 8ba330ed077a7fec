# Proofs of surviving mutants
# CI does not run these, because the two warp proofs take about two minutes
# each and the target about five.

FORMAL_DIR ?= build/formal
FORMAL_CASES := tests/cases/formal
FORMAL_TIMEOUT ?= 1200
SBY ?= sby

# Range of round_low and round_high from the search
# Each is a signed 9-bit centre plus a signed 7-bit pattern extent, in 1/16
# pel. The high bound of the faulty case lies inside that range, so its
# proof must fail.
SEARCH_LOW := -320
SEARCH_HIGH := 318
SEARCH_BAD_HIGH := 100

.PHONY: prove-mutants

# Run one proof and record its outcome
# Arguments: job, template, mode, depth, folder of copies, defines, expected
# status, and a log line that the expected status needs (the induction's
# result, or the file of the failed assertion). A crash, a time-out or an
# undecided proof gives another status and counts as a miss.
define formal_job
	@echo "== $(1): $(3) at depth $(4), expected $(7)"
	@sed -e 's|@MODE@|$(3)|' -e 's|@DEPTH@|$(4)|' -e 's|@TIMEOUT@|$(FORMAL_TIMEOUT)|' \
		-e 's|@COPIES@|$(5)|' -e 's|@DEFINES@|$(6)|' $(FORMAL_CASES)/$(2) > $(FORMAL_DIR)/$(1).sby
	@rm -f $(FORMAL_DIR)/$(1).outcome; \
	/usr/bin/time -o $(FORMAL_DIR)/$(1).time -f '%e %M' \
		$(SBY) -f -d $(FORMAL_DIR)/$(1) $(FORMAL_DIR)/$(1).sby > $(FORMAL_DIR)/$(1).log 2>&1; \
	status=$$(awk '{ print $$1; exit }' $(FORMAL_DIR)/$(1)/status 2>/dev/null); \
	[ -n "$$status" ] || status=ERROR; \
	usage=$$(awk 'NF == 2 { printf "%.0f s, %.0f MB peak", $$1, $$2 / 1024 }' $(FORMAL_DIR)/$(1).time 2>/dev/null); \
	grep -E 'summary: +(failed assertion|successful proof|and [0-9]+ further)|Reached TIMEOUT|ERROR' $(FORMAL_DIR)/$(1).log \
		| sed 's/^SBY *[0-9:]* \[[^]]*\] /  /'; \
	if [ "$$status" = "$(7)" ] && grep -qE '$(8)' $(FORMAL_DIR)/$(1).log; then verdict="as expected"; \
	else verdict="NOT AS EXPECTED (see $(FORMAL_DIR)/$(1).log)"; fi; \
	echo "$(1): $$status (expected $(7)) in $${usage:-unknown time}, $$verdict" \
		| tee $(FORMAL_DIR)/$(1).outcome
endef

prove-mutants:
	@mkdir -p $(FORMAL_DIR)
	@rm -f $(FORMAL_DIR)/*.outcome

	@echo "== copies of rtl/ with the clock gates folded into enables"
	@$(PYTHON) $(FORMAL_CASES)/enable_flops.py rtl/atmr_search.sv $(FORMAL_DIR)/copies/search/atmr_search.sv
	@$(PYTHON) $(FORMAL_CASES)/make_m78.py --side 0 --low $(SEARCH_LOW) --high $(SEARCH_HIGH) --out $(FORMAL_DIR)/copies/m78c_side0
	@$(PYTHON) $(FORMAL_CASES)/make_m78.py --side 1 --low $(SEARCH_LOW) --high $(SEARCH_HIGH) --out $(FORMAL_DIR)/copies/m78c_side1
	@$(PYTHON) $(FORMAL_CASES)/make_m78.py --side 0 --open --out $(FORMAL_DIR)/copies/m78c_open

	$(call formal_job,search_range,search_range.sby.in,prove,1,$(FORMAL_DIR)/copies/search,-D RANGE_LOW=$(SEARCH_LOW) -D RANGE_HIGH=$(SEARCH_HIGH),PASS,successful proof by k-induction)
	$(call formal_job,search_range_bad,search_range.sby.in,bmc,20,$(FORMAL_DIR)/copies/search,-D RANGE_LOW=$(SEARCH_LOW) -D RANGE_HIGH=$(SEARCH_BAD_HIGH),FAIL,failed assertion .* at search_range.sv)
	$(call formal_job,m78c_side0,m78.sby.in,prove,2,$(FORMAL_DIR)/copies/m78c_side0,,PASS,successful proof by k-induction)
	$(call formal_job,m78c_side1,m78.sby.in,prove,2,$(FORMAL_DIR)/copies/m78c_side1,,PASS,successful proof by k-induction)
	$(call formal_job,m78c_open,m78.sby.in,bmc,12,$(FORMAL_DIR)/copies/m78c_open,,FAIL,failed assertion .* at miter.sv)

	@echo "== mutant proofs"
	@cat $(FORMAL_DIR)/*.outcome; \
	total=$$(cat $(FORMAL_DIR)/*.outcome | wc -l); \
	misses=$$(cat $(FORMAL_DIR)/*.outcome | grep -c -v ', as expected$$'); \
	echo "prove-mutants: $$((total - misses)) of 5 as expected"; \
	[ "$$total" -eq 5 ] && [ "$$misses" -eq 0 ] && echo "PROVE MUTANTS PASS" || { echo "PROVE MUTANTS FAIL"; exit 1; }
