# speed grades
# A grade is named by the sign-off modes that give the constraints its
# values. The 1.188 GHz grade is the constraints' default, and the 1.25 GHz
# grade sets the core period and the link delays. Sign-off runs of the
# 1.25 GHz grade lie beside those of 1.188 GHz, in folders named NAME_1.25ghz.
GRADES = 1.188ghz 1.25ghz
GRADE_DEFAULT = 1.188ghz

GRADE_LABEL.1.188ghz = 1.188 GHz
GRADE_LABEL.1.25ghz = 1.25 GHz
GRADE_SUFFIX.1.188ghz =
GRADE_SUFFIX.1.25ghz = _1.25ghz

GRADE_MODES.hxe_tile.1.188ghz = signoff/hxe_tile.modes.toml
GRADE_MODES.hxe_top.1.188ghz = signoff/hxe_top.modes.toml
GRADE_MODES.hxe_tile.1.25ghz = signoff/hxe_tile.grade125.modes.toml
GRADE_MODES.hxe_top.1.25ghz = signoff/hxe_top.grade125.modes.toml
GRADE_LIMITS.hxe_tile.1.188ghz = signoff/hxe_tile.limits.toml
GRADE_LIMITS.hxe_top.1.188ghz = signoff/hxe_top.limits.toml
GRADE_LIMITS.hxe_tile.1.25ghz = signoff/hxe_tile.grade125.limits.toml
GRADE_LIMITS.hxe_top.1.25ghz = signoff/hxe_top.grade125.limits.toml

# values of each grade
# Both levels' modes must give the same values, which every session of the
# grade takes from the environment. The period ratio carries activity
# recorded at 1.188 GHz to another grade.
grade_modes = $(GRADE_MODES.hxe_tile.$(1)) $(GRADE_MODES.hxe_top.$(1))
$(foreach grade,$(GRADES),$(eval GRADE_ENV.$(grade) := $(shell python3 scripts/grade_sdc.py env $(call grade_modes,$(grade)) || echo FAIL)))
$(foreach grade,$(GRADES),$(eval GRADE_PERIOD_PS.$(grade) := $(shell python3 scripts/grade_sdc.py period $(call grade_modes,$(grade)) || echo FAIL)))
$(foreach grade,$(GRADES),$(if $(filter FAIL,$(GRADE_ENV.$(grade)) $(GRADE_PERIOD_PS.$(grade))),\
  $(error cannot read the values of grade $(grade) from $(call grade_modes,$(grade)))))
$(foreach grade,$(GRADES),$(eval GRADE_PERIOD_NS.$(grade) := $(shell python3 -c 'print($(GRADE_PERIOD_PS.$(grade)) / 1000)')))
$(foreach grade,$(GRADES),$(eval GRADE_SCALE.$(grade) := \
  $(shell python3 -c 'print(round($(GRADE_PERIOD_PS.$(GRADE_DEFAULT)) / $(GRADE_PERIOD_PS.$(grade)), 6))')))
$(foreach grade,$(GRADES),$(eval GRADE_SHIFT_MHZ.$(grade) := \
  $(shell python3 -c 'print("%g" % round(1e6 / (6 * $(GRADE_PERIOD_PS.$(grade))), 1))')))

# sign-off run of a level at a grade: $(1) design, $(2) grade
grade_signoff = $(RELEASE_SIGNOFF)/$(1)$(GRADE_SUFFIX.$(2))
