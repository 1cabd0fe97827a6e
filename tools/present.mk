# TOOLS PRESENT
# CI stops here when one of the design tools is missing, rather than at the first stage that needs it.
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "found $$tool"; \
	done
