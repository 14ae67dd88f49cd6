# Tools that the flow calls and cannot install itself

TOOLS_NEEDED := gatesyn laypnr poppy eqcheck

.PHONY: tools-check
tools-check:
	@missing=0; for tool in $(TOOLS_NEEDED); do \
	  if command -v $$tool >/dev/null; then echo "tool: $$tool found"; \
	  else echo "tool: $$tool missing"; missing=1; fi; \
	done; exit $$missing
