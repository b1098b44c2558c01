# Carnallite-DMM layout picture by RTL unit

UNIT_PICTURE_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
UNIT_PICTURE_OUT ?= build/pictures/$(DMM_LEVEL)_units.png
UNIT_PICTURE_TITLE ?= $(DMM_LEVEL)

# Read only when the database is a DEF
UNIT_PICTURE_LEFS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram_256x64.lef fakeregfile_128x64.lef)

# The picture never asks make to bring the database up to date, so it draws what is there.
.PHONY: unit-picture

unit-picture:
	@test -f $(UNIT_PICTURE_DATABASE) || { echo "no database $(UNIT_PICTURE_DATABASE)"; exit 1; }
	@mkdir -p $(dir $(UNIT_PICTURE_OUT))
	UNIT_PICTURE_TITLE=$(UNIT_PICTURE_TITLE) openroad -python -no_splash -exit flow/draw_units.py \
		$(UNIT_PICTURE_DATABASE) $(UNIT_PICTURE_OUT) \
		$(if $(filter %.def,$(UNIT_PICTURE_DATABASE)),$(UNIT_PICTURE_LEFS))
