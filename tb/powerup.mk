# Power-up test of the top bench over random start states

.PHONY: powerup
powerup:
	POWERUP_SIM="$(POWERUP_SIM)" tb/powerup.sh $(POWERUP_OPTIONS)
