# =============================================================================
# views_tools.mk : laypnr sessions of the hand-off views
# =============================================================================

LAYPNR ?= laypnr

# $(call views_session,SCRIPT,LOG): a script of OpenROAD commands in laypnr,
# with the thread count of the views.
define views_session
	$(LAYPNR) -no_splash -threads $(VIEWS_THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef
