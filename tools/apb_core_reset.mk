# APB accesses across a core reset, simulated on the two-class tops' RTL, the
# late change's patched copies and the one-class derivative

.PHONY: apb-core-reset
apb-core-reset:
	@status=0; \
	scripts/apb_core_reset.sh --name base --id 4C465501 || status=1; \
	{ $(MAKE) --no-print-directory fix-rtl && \
	  scripts/apb_core_reset.sh --name fix --id 4C465502 --copies $(FIX_RTL_DIR); } || status=1; \
	scripts/apb_core_reset.sh --name 1tc --id 4C465512 --design designs/lfu_top_1tc.json || status=1; \
	exit $$status
