# The four flow tools must be installed; print their versions.
.PHONY: tools-check
tools-check:
	@for tool in $(GATESYN) $(LAYPNR) poppy $(EQCHECK); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@$(GATESYN) --version 2>&1 | head -1
	@$(EQCHECK) --version 2>&1 | head -1
	@poppy --version 2>&1 | head -1
