# Routing blockages of the partition ECO's held route (layer, then the box in um)
# Each box lies 5 nm round a corner-spacing marker that an earlier round of the held route left between
# a changed net and a held one (the router does not see those markers; the kit's deck reports them as
# M2.S.6 and M3.S.6). The first two come from the round without blockages, where the deck saw them in the
# partition's own windows; the next eight from the round with those two; the last two from the round with
# those ten. With all twelve, the round ends with no marker.
M2 67.230 34.951 67.243 34.979
M2 66.294 35.257 66.307 35.285
M3 60.601 33.144 60.629 33.156
M3 61.645 32.868 61.673 32.880
M3 61.933 32.568 61.961 32.580
M3 64.957 33.444 64.985 33.456
M2 62.802 34.141 62.815 34.169
M2 62.375 34.483 62.388 34.511
M3 62.257 34.686 62.285 34.699
M3 65.821 35.154 65.849 35.172
M2 62.802 34.105 62.815 34.133
M3 63.697 35.843 63.725 35.856
