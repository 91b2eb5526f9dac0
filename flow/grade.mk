# 1 GHz grade

# The grade is the unit with the hit cap, built from RTL to GDS at 1.000 ns as a design of its own. Its tree is
# a copy of the release's sources, flow, scripts and tests with the late change's patches and the grade's own
# patches applied, and it is built by the release's own rules inside that copy, so that no file of the release
# changes. The sign-off configurations of the grade name the copy's results from the project's root.
GRADE := build/grade
GRADE_SOURCE := $(GRADE)/src
GRADE_PATCHES := eco/rtl.patch eco/bench.patch $(sort $(wildcard grade/*.patch))
GRADE_COPIED := Makefile design.json designs flow model rtl scripts tb tests
GRADE_INPUTS = $(GRADE_PATCHES) $(shell find $(GRADE_COPIED) -type f | sort)
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_SOURCE)

.PHONY: grade-source grade-source-clean

grade-source: $(GRADE)/design.json

# Track every input by content, so that an edit rebuilds the copy even when a time stamp does not move
# The release's steps run side by side and each one runs this rule, so the scratch file carries the shell's
# process number.
$(GRADE)/inputs.sum: FORCE
	mkdir -p $(GRADE)
	new=$@.new.$$$$; sha256sum $(GRADE_INPUTS) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi

# Copy the release, patch the copy, and write design files that name the copy from the project's root
# The copy is built beside the old one and moved into place last, so that a patch that fails leaves no copy
# that make would take as up to date. The copy's own build folder is kept across a new copy, and a file whose
# content has not changed keeps its old time stamp, so that the copy's rules rebuild only what a change reaches.
$(GRADE)/design.json: $(GRADE)/inputs.sum
	rm -rf $(GRADE_SOURCE).new
	mkdir -p $(GRADE_SOURCE).new
	cp -rp $(GRADE_COPIED) $(GRADE_SOURCE).new/
	for patch in $(GRADE_PATCHES); do \
	  echo "grade-source: applying $$patch"; \
	  patch -d $(GRADE_SOURCE).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(GRADE_SOURCE).new && find . -type f | while read -r file; do \
	  if cmp -s $$file ../src/$$file; then touch -r ../src/$$file $$file; fi; \
	done
	if [ -d $(GRADE_SOURCE)/build ]; then mv $(GRADE_SOURCE)/build $(GRADE_SOURCE).new/build; fi
	rm -rf $(GRADE_SOURCE)
	mv $(GRADE_SOURCE).new $(GRADE_SOURCE)
	for design in design.json designs/hru_layer.json; do \
	  echo "grade-source: writing $(GRADE)/$$(basename $$design) for $(GRADE_SOURCE)/$$design"; \
	  jq --arg prefix $(GRADE_SOURCE)/ \
	    'walk(if type == "string" and test("^(rtl|tb|model|flow)/") then $$prefix + . else . end)' \
	    $(GRADE_SOURCE)/$$design > $(GRADE)/$$(basename $$design).new || exit 1; \
	  mv $(GRADE)/$$(basename $$design).new $(GRADE)/$$(basename $$design); \
	done
	echo "grade-source: $(GRADE_SOURCE) is ready"

grade-source-clean:
	rm -rf $(GRADE_SOURCE) $(GRADE_SOURCE).new $(GRADE)/inputs.sum $(GRADE)/design.json $(GRADE)/hru_layer.json
