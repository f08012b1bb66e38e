# Finishing settings

include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# No metal density fill in the block: its sign-off runs the kit's decks
# without the density rules.
export USE_FILL = 0
