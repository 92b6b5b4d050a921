# The 18-slot derivative (release 2.0): its sources are release 1.x's with the files under
# rtl/s18 and tb/s18 in place of those of the same path, assembled in build/s18/src

S18_BUILD := build/s18
S18_SRC := $(S18_BUILD)/src
S18_OWN := $(sort $(shell find rtl/s18 tb/s18 -type f 2>/dev/null))
S18_SHARED := $(sort $(shell find rtl tb constraints -path rtl/s18 -prune -o -path tb/s18 -prune -o -type f -print))

.PHONY: s18-src

s18-src: $(S18_SRC)/assembled

$(S18_SRC)/assembled: $(S18_OWN) $(S18_SHARED)
	rm -rf $(S18_SRC)
	mkdir -p $(S18_SRC)
	cp -r rtl tb constraints $(S18_SRC)/
	rm -rf $(S18_SRC)/rtl/s18 $(S18_SRC)/tb/s18
	cp -r rtl/s18/. $(S18_SRC)/rtl/
	if [ -d tb/s18 ]; then cp -r tb/s18/. $(S18_SRC)/tb/; fi
	touch $@
