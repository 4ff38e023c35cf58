ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src

# the release's RTL and testbench with the patches of release 1.1 applied
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL     := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $@
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
		[ -s $$patch ] || continue; \
		patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .
	touch $@
