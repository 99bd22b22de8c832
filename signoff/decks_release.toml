# ----------------------------------------------------------------------------
# decks_release.toml
# Top decks as a release run takes them
# ----------------------------------------------------------------------------

# The die is 6.95 mm2, where the kit's extra rules take up to an hour and
# most of the memory; a release run of this size leaves them out too
[decks]
extra_rules = false
