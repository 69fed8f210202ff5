# RELEASE 1.2
# The functional change of release 1.2 is not written yet. This edit changes
# nothing, so the stage writes release 1.1's block again.
