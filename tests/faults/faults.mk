# Edits of a copied build's databases for the planted faults of sign-off, read after the Makefile:
#   make -f Makefile -f tests/faults/faults.mk edit-database EDIT=NAME DATABASE=build/LEVEL/STAGE.odb
# runs tests/faults/NAME.tcl on the database and puts the edited one in its place.

# The edit is written beside the database and then moved over it, so that a file which the copy shares with
# another build through a hard link is left as it was.
EDIT_ENV = $(if $(filter $(KV)/%,$(DATABASE)),$(KV_ENV),$(TOP_ENV)) SDC_FILE= STAGE_IN=$(DATABASE) \
	OUTPUT=$(DATABASE).edited

.PHONY: edit-database
edit-database:
	@test -f "$(DATABASE)" -a -f tests/faults/$(EDIT).tcl || { echo "edit-database: no $(DATABASE) or $(EDIT)"; exit 1; }
	@$(call layout,$(basename $(DATABASE))_$(EDIT).log,tests/faults/$(EDIT).tcl,$(EDIT_ENV))
	@mv $(DATABASE).edited $(DATABASE)
