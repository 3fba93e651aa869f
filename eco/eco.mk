# LATE CHANGE
# The second revision takes the turn record into the successor choice. Its RTL, reference model and bench are
# patches of the frozen tree, applied to a copy under the build folder, so the frozen tree itself never changes.
ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD ?= $(ECO_ROOT)/build/eco
ECO_TREE = $(ECO_BUILD)/tree
ECO_PATCHES = $(wildcard $(addprefix $(ECO_ROOT)/eco/,rtl.patch model.patch bench.patch))
ECO_COPIED = rtl tb model tests design.json

.PHONY: eco-tree

# The copy is made again whenever the frozen files or the patches change in content.
eco-tree: $(ECO_TREE)/applied.sha256

$(ECO_TREE)/applied.sha256: FORCE
	@mkdir -p $(ECO_TREE)
	@cd $(ECO_ROOT) && { find $(ECO_COPIED) -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $(ECO_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  rm -rf $(ECO_TREE)/rtl $(ECO_TREE)/tb $(ECO_TREE)/model $(ECO_TREE)/tests && \
	  cd $(ECO_ROOT) && cp -r $(ECO_COPIED) $(ECO_TREE)/ && \
	  for patch in $(ECO_PATCHES); do patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done && \
	  mv $@.new $@ && echo "patched copy written to $(ECO_TREE)"; fi
