# Patched source of the ECO build

ECO_SOURCE := build/eco/src
ECO_PATCHES = $(wildcard eco/rtl.patch eco/bench.patch)
ECO_FROZEN := design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/* designs/*.json)

.PHONY: eco-source eco-source-clean FORCE

eco-source: $(ECO_SOURCE)/design.json

# Track the patches by content and by name, so that an edit, a new bench patch or a removed one rebuilds the copy
# even when a file's time stamp does not move.
# The release's steps run side by side and each one runs this rule, so the scratch file carries the shell's
# process number.
build/eco/patches.sum: FORCE
	mkdir -p build/eco
	new=$@.new.$$$$; sha256sum $(ECO_PATCHES) /dev/null > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi

# Copy the frozen sources, patch the copy and point its design files at it. The copy is built beside the old one
# and moved into place last, so that a patch that fails leaves no copy that make would take as up to date.
$(ECO_SOURCE)/design.json: build/eco/patches.sum $(ECO_FROZEN)
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	cp -r rtl tb model designs design.json $(ECO_SOURCE).new/
	for patch in $(ECO_PATCHES); do \
	  echo "eco-source: applying $$patch"; \
	  patch -d $(ECO_SOURCE).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	for design in design.json designs/hru_layer.json; do \
	  echo "eco-source: pointing $$design at $(ECO_SOURCE)"; \
	  jq --arg prefix $(ECO_SOURCE)/ \
	    'walk(if type == "string" and test("^(rtl|tb|model)/") then $$prefix + . else . end)' \
	    $(ECO_SOURCE).new/$$design > $(ECO_SOURCE).new/$$design.moved || exit 1; \
	  mv $(ECO_SOURCE).new/$$design.moved $(ECO_SOURCE).new/$$design; \
	done
	rm -rf $(ECO_SOURCE)
	mv $(ECO_SOURCE).new $(ECO_SOURCE)
	echo "eco-source: $(ECO_SOURCE) is ready"

eco-source-clean:
	rm -rf $(ECO_SOURCE) $(ECO_SOURCE).new build/eco/patches.sum
