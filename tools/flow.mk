# SYNTHESIS
# An SDC that uses the sign-off helpers reads them from their own folder.
SYNTHESIZE = SIGNOFF_HELPERS=/opt/signoff gatesyn tools/synth.tcl

# PLACE AND ROUTE
PLACE_ROUTE = laypnr -exit

# TOOL CHECK
# The commands that this folder names must be on the PATH before a CI run.
FLOW_TOOLS := gatesyn laypnr poppy eqcheck

.PHONY: check-tools
check-tools:
	@for tool in $(FLOW_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "check-tools: $$tool is not on the PATH"; exit 1; }; \
	done
