# ----------------------------------------------------------------------------
# views.mk
# Layout tool command for the hand-off views
# ----------------------------------------------------------------------------
# OpenROAD cannot read the layout tool's databases, so the tool itself runs
# the views' scripts.
VIEWS_PNR := laypnr -exit
