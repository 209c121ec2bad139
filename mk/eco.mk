# ECO 1: clipped receive samples skip the NLMS update (BCTRL CLIP_SKIP)
#
# Release 1.1's sources stay as they are. The ECO's RTL, model and bench
# are patches applied to a copy in the build folder.

ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch

.PHONY: eco-source

eco-source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch || exit 1; done
