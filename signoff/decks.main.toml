# The extra rules take over an hour on a die of this size and are left out
# of a release run above 10,000 cells as well. They run on their own with
# -D decks=extra (make drc-extra).
[decks]
extra_rules = false
