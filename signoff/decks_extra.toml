# ----------------------------------------------------------------------------
# decks_extra.toml
# Top decks with the kit's extra rules
# ----------------------------------------------------------------------------

[decks]
extra_rules = true
