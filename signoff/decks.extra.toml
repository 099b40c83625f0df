# DRC with the kit's extra rules, run once on each revision's release GDS
[decks]
extra_rules = true
