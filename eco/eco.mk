eco_source = $(CURDIR)/build/eco/source
eco_patch = $(CURDIR)/eco/commit_withdraw.patch

.PHONY: eco-source

# The committed tree with the functional ECO applied, in which the frozen make targets run unchanged
# ($(MAKE) -C build/eco/source check-interface). The copy is made afresh each time, but keeps its own
# build folder, so that a synthesis run in it survives. A patch that needs fuzz counts as not applying.
eco-source:
	rm -rf $(eco_source).new
	mkdir -p $(eco_source).new
	git archive HEAD | tar -x -C $(eco_source).new
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(eco_source).new < $(eco_patch) \
	  || { echo "eco-source FAIL: $(eco_patch) does not apply to the committed tree"; exit 1; }
	if [ -d $(eco_source)/build ]; then mv $(eco_source)/build $(eco_source).new/build; fi
	rm -rf $(eco_source)
	mv $(eco_source).new $(eco_source)
