puts "clat: the stock drop analysis is left out, see flow/config.mk; the sign-off's ir check gives the block's drop under the power virus"
