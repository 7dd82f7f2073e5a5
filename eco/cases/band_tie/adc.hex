c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
c1f0c8df34273c19
3ce7c1104100e7c4
cc2710c1c821e7c4
10c1c821e73cc4e7
bf003f10e73ccc27
c4193ff00041193c
3427ccd9ccd9103f
f0c13ce73ce73c19
3ff03821bf003821
c821c110f03f3821
e73ce73c410000bf
c4e7d9cc34d938df
e73ccc2719c4df38
3821e73cf0c13c19
193cccd919c421c8
c8dfdf38e73cdf38
f00024e7df300eef
d926f5e9edd4ddde
0dceda133d391416
d31beed537fa0109
1f491b171b2e05e3
0c13f80a2ddc0b23
30ca09270c0503ff
f5ff18fd08d0fc14
24052125092f2833
fad9eee1f81fd72b
24fce6ff121501f1
dff711d108f7c3fa
2d290634f1d70ccf
dfd8eb1e100bfaff
e31d29002a132fce
f5dfccdc63eaf815
f00123e5e0310eef
db27f5e9ebd5dce0
0bcddb153f371516
d41cecd637f80109
e33a1428f3034afa
10f6cbfee1b2061c
27f2e4f0ce2e2ffb
f0e7b8c31905ea2f
2fde0022ed11eff3
e81706ff0c12092b
23171ee33f3207ee
c20c08f403cb0d0a
1edd124e35070804
f4dff2dff410de06
35f22cea1b033ef0
d4da02d14ae2f006
f9040d28df1c0e23
fed909fb2acddefb
0adafb0e161a0c1a
fdfc1614021a0439
e63b1627f3034af8
0ff6cbffdeb4071c
27f0e3f1d02f2ff9
efe8b5c51904ec30
69d2f730cb0211f4
03130320e20fe50c
0536edf027661fed
04e0fedf0e18f820
310821f9080a1f17
0cd5e0eae00ae520
02350b350125161e
d5c9e3fa3cfcc40a
08c6020e26f020d4
fb0c0e1919dddf17
21e12815fb140e06
fddff1d911dff529
1ed70e27ee26e8cf
eb11e5d612e71fc1
68cef930cb0411f3
04130420e311e60d
0736ecf12b641fec
03e0fcdf0f17f920
e4081109ef23f8ec
0bdaf1032afa2b15
022135e7db1131cb
d0db29eafeeedc1d
11e12700190001d7
e42803d823d20afa
e530253921f22aec
def327dff3dbe732
2bdad2fe1331140c
d1f2d3e70fd4d7fb
ecf802010e3f20e4
bcc8ebd8270ae424
26d108221be01d0e
bff1e0e5b8d3f8f4
13fe2b14dc0b0cf9
f93de21213ef00d4
e5091108f024f8ec
0adaf10329f92c13
032134e5dc122fc9
cedd29e9feeedd1e
01d3f70621f0e61d
bc0c0ff4e8d30212
1e03e74125f0ebf6
12e5c73127f0b7ff
27f21450d23d10c3
d60c0df6deaafe04
08052819ea15d408
e2e7dad5ebfddb23
120b3022f6142bd0
fb0cf1fe01e7e9e1
0bf7230b01231409
20e1fdeb0299db03
230a16f1cff035da
d904f5ea0effee2e
1c31e402e0f600fa
dd21eb13d317eb22
ffd3f70620efe81e
bd0e0ff3e7d40312
1f01ea4225efeaf6
11e4c93326eeb701
04ea161bef1ffaf9
ef03fecf1ffbf524
290dfdfecff9fa08
a319ebe002cdf50f
162fe93a174230e9
e658d9e8efe2a206
09323116ee023cdc
de1315e022c913f8
ee0ff1033129da1a
cf01e5fe10cfe106
300c0ee7e02407cf
f300e5bdcbe9f5fb
0bfbfaecdc070ec9
23edd8f9010ef709
0711260f22cbffe8
ef05ea32cdf6f10f
04ea171af020faf9
ef03fccf1ef9f725
290cfcfecffbfa09
a41deae101cdf510
35cff4ff120cf6e3
e623f5be0fda0023
1202f5c50fed1ac0
f5fd0a030d151417
f1fd33fe04fe4729
01fce0e7fec6eb02
e91427091b282be7
07e8cbecf2dd0f36
2ff10e21fa4cffd6
eff8f8e4ffe8f2d9
f213eff0f3de2cf9
cbfbc0dcffe4f1fa
46291118c2f7fee2
1a3019a5d0f5e815
4b15fd03ed42f2f9
ce07df19f6deddf6
33cdf4ff120bf5e3
e724f3be0ed90223
1201f2c60eec18c0
f5fe0a020d141416
23faf103e0205205
e8dec802fae4e82f
2c1af9200dffdedd
e4011825d4f1ee21
4c3b3a29000ee9ce
ee12e6a83213dc00
15faf801f4070afc
2415e7e3f1ecd50d
17d9191012f8e8f9
d610e7dcb5f4aa08
18dd0b0dfa23defd
da00fb3ff9d3ecf3
e1eae712fc04fde2
13e2d5e806e5f1fb
1233301ef82e06dd
e73bf70a1fb2030b
23f9f103e1215203
e7dfc804f9e5e930
2d19fa200dfeddde
e4021925d4f3f021
1d392015232621da
d132f8d5d4e1d838
0bccff251f2222ed
e70ce1f50e0df638
15ef3ff101e0180e
ddd41ec4ebd01a0f
f2e929db171d3c15
f0f6bdd4edee2c3a
1b02deebea371103
ffca291df9bffafb
253420fed31bf6e1
f4210eeb2f0bf705
16da2a16e5e913cf
d418e0e109cd09fa
20fe1e071527142a
0e08fcf10115e719
1f382113252520d9
d234f6d6d3e3da39
09cb0025212122eb
e70de0f60e0df839
0dee0c0afdf32abb
e50bb9e405efcc14
0de7ee374a2514f5
efdcd2d6f3d30200
04ff3b16014309f6
f913ed28fcef0e03
2d3f0c100f381401
f038f62bdf1ae207
19f62825ef3905b6
13f3e7190ec9e10b
3eecf317eb372de0
d2ec0b0612fade26
1040052519c3d3f2
f440ebf42df8fc11
24d2111e0003d229
f5ed1afef5f7f606
0cee0d09fdf327ba
e60cb8e704efcd16
0ce7f0374b2314f4
eeddd0d8f2d30200
30093419fefde2c3
d4f600f6100f1322
18010d37060028e1
e716cecedbbef007
d42333e9dceb2cf0
e335e6e7f3bcf116
2f1a0519241be6e3
0b3fdbfd18f5d60a
dd1b01f608ee05fc
f2ed040ffc3bffef
17f1f4d615ff01f9
e121f3e9f5b6ecee
6800f308f902fad2
0fee07cde9bd07fd
0edc1ae4f8602fe4
e2f9d5e5fde0d717
30073517fefde0c4
d4f800f6100e1422
18000f3706ff27df
e816ccd0d8c0f007
21f0e31628d1f7bd
000abfe2fdfceddd
02ec260b00443cd2
ea31e7e610edccf8
0ad808ecf617fde8
ed12f7f0fc1eea09
28ef19370323fa09
f4f2dd160305d305
0206efdded0df414
eddae6b0f9f75935
04f21615be2612e9
faf1f7dfe8ccf1e5
34040c113317149e
e3050444d3dfde09
320522ef0e3c1ad0
e5e7e2ecf8e31706
20efe31727d0f5bd
000abee5fdfcecde
01ec260a03443ad0
ec32e6e70fedccfa
2519390b34272ac6
eeeffddc20f9f703
fb0c16e7f52116f0
f6f3fef8dce0021a
18183117f3ff320c
f23beefbecec03e1
25eeded5fa1df2ed
cd22ef1ae109dcfe
34ca2b09441c29c3
14daf505f921020e
f20b142ef411b9eb
d829170404ce0ade
0ef41933052bccd4
0b12dfd329fbb822
42f7142411003fb7
fbf9de0a13c41905
26183909352528c5
edf0fcdc20f8f704
fc0c15e6f62115ef
f6f3fef8dae1031a
fcf638f02f563cf8
03f6d6f113eee032
f5dffe24f71ee8cf
16250617f6cce825
1af6fb0b070a1aeb
b1f813f5f8081624
210cf513240c1b07
f92aefbfcb10db2e
1bfd03d5f631eff1
9ef5a1e9f2ccfffd
0dfc2305f8fb0316
e008acf4230209d8
f61adedf1a0506d3
d443e41a13faf520
06fa022bfb33f7d6
ffd9efd4f01602f9
fcf637ee32543bf6
02f6d6f213eee233
f3dfff24f81ee6d0
18240717f4cce925
0c2224e9e5e703ec
b40fdc04ef0406f5
11d81de8ef16f49c
140cda04f4dfd903
efea1030fc2fecf1
f4190215fe00f62a
f801351813f54bde
f0120425dce8d334
ee13eaff0a46ea20
c33503c2f4cb2e18
3cd4012d031301e3
c7070bfde8de0ffe
12182f1fe9fd0afb
00eae1f5f01ab617
451331f3e22be8f9
170af0e0b4e0ee02
0d2123e8e5e802ec
b412dc05ef0505f5
0fd71ce7f017f09c
150bda05f2e0d905
f1fd39f92d461f07
d10dec0e003834da
33f92716dc4312bf
fc45ec0fe60afa39
0ef63f12dc13eeeb
f2f7f90305071e1e
0b19f21d2136f1ca
04f016e915e1d638
1dde3817115a1912
bf0af8ead3ca120e
06edfa0429d10af1
f420f8e5e7fe0c15
f6f70923f525feef
cef0eff2000bb01d
09e008d31efa4108
eddfd3100def0e09
f1fd38f72f441f06
d20fed0f023833d8
33f72714de4410bf
fe45ed10e60afc3a
3efce9d61939ffec
1517f1e3d3e8dbf7
e6f2f9430cfdf614
1bf706ec13dcdb16
14c0feb91812e3f8
e4eefc07b411e343
0ce2080eeb3106e6
f40901e0f8f0e227
2fdc11161508f9f7
eafdc8f5e9dcdf21
22e44bfdc40ef004
11dddefa09c50ffd
0df137f23e0419e8
cff6c0d65801133f
1801fe020e0107c6
bd08e00ad60207f1
3dfae8d71b38feec
1617f0e4d2eadbf8
e5f3fb430cfdf714
1af605ec12dcdc17
06fe0b39da33fdda
fc17d1ede10ee4db
f63337060832fbd3
050be0e535d3edea
0be04606081bc5f9
c72de104f7e5eb2d
0cfaea0f600511d2
ed031edf070ecef0
fbfe0d0af23e17e3
1aeeee02def0f211
331bf40519030cd7
c8020529e8dd0414
2edc11f4ef0fe7e2
0d0c13eaf1080e30
12e40c0efff4f2f2
bc409b43d201e614
06fe0d39dc34fcda
fd17d0efe10fe3dc
f83437040a32f9d3
060bdfe633d1ecea
fff5d600ee1f07fb
d9f8d8f22bd7d8fd
1bd52516e0371af8
f456ffecf0031a29
400730e52d17f82b
08f6c9ea0bf6d319
1212130b104efcc2
e63ac918fee6d609
351df915e9ebeee9
cf05ed06e8ebef07
0ae61ef010152107
08e6b8e3cee4f71d
1309e0e91a0dfad3
0803d7e6b6f55b16
fcfdfa17f3f204ba
07330414d0280120
fff5d601f02007fb
d9fad7f329d5d8fe
1ad42615e1381af7
f756feecf0041b28
f3eaebe61029f9cb
00b9be02f0edd506
1515401ceb1a22e2
e707fce8f4b9fddf
1af9ef06082906dd
091edafee5d5f223
05b857dd322af6f2
c730e02103000b19
041316400bf3e9d6
d52af0fbf0fefb09
290c04e20717f404
121c06ce10edfff4
272709fc4bd3dec9
e410fceef10dddf3
0eab1119cd17eab3
f5fef521e303dd0c
f2eaeae71129f7cc
feb9be05efeed508
1515411aec1b21e1
e707fbe8f2b9fcdf
e8cb251114142cd5
191bdddc02e411ef
00010c42313d1cd6
d0fcf0d7d3eef4eb
2dd413fac2f407f9
f905ebf0f4f6eb1f
05d618ee20faf19f
e1e6e3100ad3cb0b
3b0c13d3f243ffdc
ec1012e01d130e19
fde3f8da3323dde3
0103eaf6f9edf614
4a02fe41f3eac0e3
e207ce34c7fbf2f1
f1f606e61f310ff9
f111bc28e3210d06
e6cc260f14132ad4
1a1adcdd01e410ef
00010e41333b1ad5
d0fdeed7d2eff4ec
0ccb2c1a094d2e04
19480bf2f1170609
2735d0ff0114eafa
0f00cef8b1f2dbd0
fad7e4f5280d0dc1
e615ca1bda3a1eff
35c3290b270df3da
f101c7ed1ee40b1e
1d120cede910f5d4
f200f5caeef1f736
1bc53f1aee0fe0da
0ef9f1dfddc20cfd
09e01fc1f820dcda
d4f4f206e706de16
1c0cfdec03fe0ffa
edece11107d6d229
0acb2d180c4d2e02
1b470bf1f2170609
2934d0000214eafa
0f00cefab0f4d9d2
1ae5031c1405fa10
0a0cc11ee2e52947
072a18ceff0930e0
0ae5cd13dd02ee02
19d623e81b4736d7
2800cc36eb05f021
0a171b4907fedbcf
e93fe8dafbe7050f
5af8f108f1251613
0b11eff5e6dd17fc
0afb2be0fffceedd
c801f500e7de0931
16f1d53b1ff3daf0
e030f022070ae82d
f6b0e500f112ed21
e904c8d8daebe310
19e4041c1404fa10
0a0bc320e1e62b45
082a16cdff092fde
09e4ce14de03ee03
e2f355091032e8d6
de208c06c3fff62c
10f1e3e80827130d
01ec00bef3e1201d
4cbe01e81c090f07
d316f70704d9f205
18b7ea380d3adbd1
0af10b0502eaf716
12e21de718ffcc02
f8f200f7eff0cc0d
16eb30fdfce63502
0513cff8ceedfe19
2dea01f638e5e3ce
eff5f7f31307d635
cb03fadae810fb08
e1f5ca14fd022825
e1f455061231e7d7
df218c0ac301f72c
0ff0e2e90927130c
00ecfebef2e2211c
28f027e607e106ff
e4deeed71ed30262
12caf613271af5f5
0feff317de2b1921
efc42020e7080a10
f404f7e2e806fdfd
e20601051c0d16ec
1326e602d2db343d
11fb1cc70824f5b8
0e22f90403c8f926
fe1326370005e10e
fa0c1706f109ff0c
45f136022a333400
f81be8f3050b1027
0ec52cd61f3f1516
9403e038d812f505
28ef26e506e105ff
e2dfecd81dd20562
10c9f7132819f4f5
0feef417e02c1a20
e1fb08243625e8e7
d207ee15ceecf2f6
fde219c8253021fe
a030020e1bfe4115
2a0026310f14cb04
17ed0f221507e115
21e5370f2c23dd14
f80ce9fbf7d20b02
e7c907f31808f9f3
24f5d4eff538f500
e4df0e0b3df7f6d8
deefc9fd08e6063b
46e80de5150a11d3
fa18c7ec10fbe533
2af00d1cfb0743f7
13191233f8e91851
e1fc09243723e7e8
d209ef16cdeef2f6
fce317c7272e21fd
a233020e1afd4213
29a5030b22080806
1813f1e3e7e0dcf4
f7bb40d728f913cf
f5f7e6faecef0816
3eeef710fd0ed9f0
0de1e532ec012035
e8d235e8ed0deede
fa23f8f831f91221
1cee4b1b290cd8e2
f30a0bfcf6efd2f8
03ef0f15e30fd7ef
072de6fa060e18ea
16360d07600a00de
0a0bee14d3f4043a
1f01140a19df14d8
b7f50b38ec9ed2f8
25a4030b22070806
1912f0e4e6e1dbf5
f4bc3fd427f811ce
f5f7e6fbecf00916
eee705f8360e01e3
eb56e034d300db07
13d711d013f2f2c1
0df6bff6fa15f648
13cf1518d20df718
c928c9f120e7d01e
e402ebd42a2ed1fe
df0df51312cef534
35e518d02cf411e2
b70d170cf414210a
e71228210b39f1fa
1b06b90cf91e11f8
1ef6f22f283ce8d1
f622e9f5e41a200a
f3052218362304ff
fde00beff7f5fb01
ede805f8370c00e3
ee57e235d302db08
12d60fcf13f2f0c2
0df5bef9fb15f948
f6e10efb100b13ce
081feaf02b02d213
c0ed08de093df4f7
121bd8311bef140f
35de39f9004af406
e32005e6c1edc303
0b1a12fc110aeac4
bcf9ed01122b1b1c
07f21ce522fae9e8
e7efdaf3d5c4e7c4
1fca430606c3d8e8
ed49fff7a8cc0426
14020c0e0519f6d6
fb1b2211d6130201
f1fa1304fdf4e8c2
e7f7e816cd0c210f
f5e10dfa100b12cd
091ee9f02b00d215
bfef07de0b3df4f7
131ad9331aee150e
140913dee81ff1df
e023da2321f1fa25
31ea4906fa1b20ac
062609e7dbe3dfeb
18ed2be30127dd2a
1aff0ffaefe7060b
45f6f0b538efeea3
1f1c1a13fd2131fb
10ea240effb5e902
0e28f417c4e80515
d32616e9f60807d3
c815eae3f8f3101b
ffd41d041e15100a
0a00d8d9c2e72e03
17defd131a041ede
f819c5fdc0ea050e
140811dde920f0df
e124dc2420f0fb25
30e84904fb1c1dab
072608e7dae5deec
0ee505e829edd900
d619f4d4f0d616fe
d7ebe6130cf0da0c
d925f94209eb4d12
0b012f0116dd0fd4
d1eaff0606f4fa22
2b0121122ff1170b
f6330f1310f51231
14d8e5fd1254fbd4
1af1ddf9baf0e6f2
2108110c2ed0f7f8
f131f2fadea5fe16
02e329d725e4f0d0
3125d420d804d919
f8d443da020310d9
02f2c4f536de091c
0de505e829ebd901
d71bf2d5eed716fd
d6ede7140bf0da0e
da27fb4208eb4e0f
f6a4041f00f7e1fd
f6d1e6cd1f1c17eb
20ec11d63fff00ea
0444d4e5b8e81000
fbd121ef0b10f82e
d2d603efda0df3fe
0cee24e72008dbc8
dc18e32ef9cf1936
1af71b10331908ec
1f24e8f12afc0721
12022bf603f018d2
25eaba2de4d8f039
f5e6dffb33ef05f8
e2150b2adce30f45
12b407c2fd2a0108
fbef03ed09101b16
f3a5051e00f7e1fe
f4d1e4ce201b16ea
1feb10d53ffdffea
0644d3e6b7ea10ff
2ed407edf6e60001
1504f50d1dc81c10
1200c6e500192be6
dce21b06dfcf2616
f8fe2814d5ea39e1
d519e7efcdd42300
d2e215ef2b0dcada
f90ad226faf61bff
f7e539ff380817e5
1028ff0110122e40
23ce30d61a02bf09
fff3ce12d1231026
211aeaea210e2ee7
1715f3f9cafc1d10
deac25f21bf810f7
c62cc5dae1feed07
2cd306edf5e70101
1504f50d1bc71d0f
12ffc5e801192ae4
dbe31b05ddd02614
18f12714e11cd128
0d21f410f0e22bf6
caf945f92b07f4d5
cd0dd519e4f9330a
04e0240c0f15f3c4
e32ffa141fcc04fd
0dfad0d32cfe2af3
d31ee7e6ca00ea28
06311efb1cf0d5e7
134ae2f8f40b2124
25210afe2df81ac5
fd2b023aa90d032c
ebfefccb141e1916
cd4deeed0b1dd5f3
f8ec1008fbfacaf4
2900ef08fded062f
17f02813e21ed329
0e20f510efe22bf5
cafb45f62b05f3d6
ce0fd61ae4fa3308
0ffbe9d72a07e6b3
f225f1dfdfebf207
07d921032af8effa
d805e6f8c20beb3d
f1df1dd13de9e5de
1f21d524fb1ae8f9
09fbfa08271ff9e9
f016fd2ce9120c17
47e5ec22ebf7170c
e4eddef2c4eddf0d
03ed3cef05188f0b
38ede4210505e11f
f9ff10e3befde900
325214e1e8e8100b
0fc51dd4073bebe8
def6d103f5f02a0b
0ffae8d82a05e3b4
f426f0dfdeecf207
05d9210229f7eefb
d807e6f9c20ded3e
38e02cf03302f3de
e846042acf141917
c4f100f00b1410df
191ac801013d231c
f8f2cb17f7f50615
4834141dd7dc1e0c
34e222fa1327edf0
f94eec01de121af9
421e3af019f6ffb7
f523cbe509bdfb08
07e727e2e724d0f0
29f4df09d9f90647
280129eb26de10ef
d6ea0af7020a03f4
00f91edc011e07f9
1105220ac0f811f4
36de2bee3300f2df
eb47052ad0161a16
c3f300f00c130fdf
1919c803033d241b
0efa0c08002bf51b
c700eff326f81c0a
f8eb3bba020d19ec
1b270f1ed11c3a09
17d80ef21534d4f2
e03ee0fa21eaeef2
dd0d22092d041dd0
e915e9160ffd0005
1717040eeaf50ae7
ed22e525d418d241
edd8130e24f7b0f4
2f30df13ab0ffc29
c90afefe49180fde
fbfe0c000d0d19e8
f7dcffcc4a0edbf3
bb1dde05eb15322f
0ef90d07012bf51b
c703eff426f71c09
f7eb38b8030d18eb
1d26111ed21d3a07
dbc9f8ca0f22cdc2
0ee8c1ead922dfe5
0fb9ed1a2addfecb
e649c519e7142106
0e1c37ec2af8e1ff
fb0df5ecb9d81af2
cce61a15080af9cb
e4f542fcd503ec1e
02071cdc1d1dd504
fd10f023dc1ddf1c
1b151fe6ea01e7f3
fa1c23e507261c1e
05f31af031f3e2fd
e214f61d08e9fc02
04ea2ce2d32ce6f3
0d56e52ff0cdf113
d9caf6ca1021cbc4
0de7c0edda24dee6
0cb9ee1b29dbfccb
e94ac61be8152105
edbe23ed063af415
f909cf17c8d0dd16
27ea0f06f30de3e5
fe16e9d7fe0c2934
1be6eeef0f11f709
0f08fe2c01fe0408
31faf5fe16fed7fb
09d8ca22ef0c1629
0ce319072af41bd2
010605f292f323ff
eb053be10dc2c2f3
0d43d614c9e2fae8
0fbc1505e7a82718
27120902efe71e0c
07e304c81d02eca2
06001a2410f10e13
ebbf22ec083af515
fa0ad018c6d2de17
27e90f06f40de2e6
ff16e8d8ff0c2b33
f2e312ed38151ae9
f9f70f08aef8ec18
fcf015d62f11c0e8
d90de84cd2df0126
18ddd8e814d3e8f9
fc02e406021127d8
b5082b1cde19dee8
1237ecf2d4efdd30
f9e50113e7e6d018
e90bebf722e52108
18f534db1c0419ff
ef2fe521f4df22df
ecdee30d1ffb09de
f21cee2bed084533
d20c0ff703e728b3
cd37d309da2623f3
f1e311ec391319e8
f9f70f07adfbed19
fbf013d5300fbfea
da0eea4dd1e00226
0ceb10ed21642cdb
0433d60afb02fb0c
eba414f73b1affd1
e207de00dc41023a
fd1418e93c14f43e
0105ad23e0de0911
ea0df7fa19c9b108
02302305fa280706
fbea0d1cfef2f60b
1b1efa2902181123
30f2c1090b30e2fc
f1f7ee10f6d5271b
fddb18d420da02f5
de34e11dfafb25fc
fef10acb1f03e0ee
2befe8eb08220a35
0beb0fed25632bd9
0633d60cfb02fb0c
e8a514f63c18fdd1
e208de01df42043a
e5d81df60705f4b9
d01f0157da05e72a
d4db20fb5c24d505
02421406f12f07e3
13f707e82bf6cd1f
15efd027dcf0f710
e2fbf103210acaf1
ee0df7fe0bebf026
1006f2f331020ce2
f9d7d0e8f621100f
f4f3f8ed1229d6ea
1f1ed23af2fe1001
e8ecf9d6fed50d20
ec07ddd91db8e608
0dcf06f80ad0e4d5
d951de01f51b4b18
e4d91df50704f2ba
d1210457da06e92b
d3dd20fa5d21d507
05421405f23006e3
13bd33d539e9e80f
07e4da03cf0e0254
dce7fffae6060120
ea3bd919ed00f215
1912edc8f610f41d
1f1b2dd7320b3614
1fe31818cedef405
fc0ae614e8f8f539
08d119e22307e5e9
153dff23b41e31fd
dae4d5073a15cedc
f4f0ed1bd7f32a0e
e2011dd10a10dc0b
e41ec6f3f0ecdb26
dbe4fff230c300f3
e7f4ee21dad70806
11bc32d438e7e810
06e3da04d0100554
dbe9fffae6070220
ec3cda1aed01f315
ece519e61407edfa
230ee209ef184222
1aec09ddff34fbd7
daf91a2ccfc71d1a
01030715fb0205e1
2f1a2fff030afaef
f1b63dd723ec2309
2310f3efb8dd180a
0bd6f3f02abc2410
08f90734e12f2ee4
ed1c1ce90b07e0e8
f228e300de364624
def207f5001d0101
fd29d52016e8f6e7
1eebec003fe20ed1
d12cbc0e0c004f2e
ebe618e51406ecfa
240de30af0194320
19eb08dc0134f9d8
d9fb1b2bcdc91e19
3904ffdb00071d0a
ed4ac645dd1c061b
33ffdef235ea05f4
0f28c306e9c63517
090035f81e0cd50e
3c31d221ec152119
ed0c2ece351901e3
0feddd0ad317191b
eec9ba0b27d7edea
f346c4221d0623e1
e8cedc2b1b20c4e3
f2ed030ae61b0d1e
01f4fec3f8fafc08
28fc081ff1f50b04
dbe7192a120004fe
f6082304121a081b
3902fedb01071d09
f04ac947de1d071b
33fddef334e804f4
1128c308e7c73615
f7fc1aeef521cb02
fc1408eab921261f
14e5b8de011cd5b6
101d241211ec4a0a
f8b736d31ad1d220
261bbb23d8281f27
fc0526e6e74ce80d
e20f19ffd50bf641
f6090ae91ab01d24
d921eb17f5f02e10
ecd6eaf70df61402
f216e00ae7fb00eb
e0fa04da3bf91a06
ee0be206e506dc01
caf824e1f8f5e1e4
0518e6f7d0030e20
f7fc1aedf621cb04
fc1407eaba24271e
13e5b6e1021cd3b8
111d251010eb4b08
0dfd02be28eff3de
111616eefed606cf
f004f4fc24dffb0e
3905f129bf270f30
c2af2be0f0d7080e
121a0012cc0620f9
0ce91cdef709011f
114d16e61cf2144d
2412fce819051915
d31a1706fe07190f
24e52dfa2907dccb
0011cd20b90f1d17
0f1de6e8f5f927dd
1b11eafee6111ef7
e7ce28fa0604dfde
0201df2beaf079f9
0dfc00be27edf2df
121616edfcd604cf
f005f4fd23defb0e
3a03f32ac02a112f
ecff19ae16f3f2df
2c252cf4f20c1c25
e804f30020cc1806
e7421f1ae4fdf0d7
34ef00c8ecfbe2f8
2bfcfcf7200f1134
f8abff0a3a14c72d
11edfe05b407d4f1
d4f416f32de3b8f1
09f0de0a0a070ff1
f6c327f02be1bdd6
d72bbf0815f80b05
fcdd0ad51017dce7
f02af516bcfe0b20
23f919fffaf3e3f8
2ed7f82ff6e2f914
ec0016ae15f2f1df
2d232cf3f20c1e24
e805f3011eca1805
e9432019e4feeed7
d5d314f0de07da0e
ff20b41c070e3304
06141dd532d8fc02
1cf8dc2bf131e6f3
dbc1e30b52f3fc0f
f721d8fdff34264a
dbe9f001ef1b10f3
120a032a0bd8352f
0bf732e249d546d1
e928da06ddee3d0e
0ce02fe307fbde0b
ebf24119edf9012a
05eff80d060ddc2e
f51f022dfd0e20fa
e6f2d2fb2d16d905
15091711cf13170c
d3d414f0de09da0f
0020b51f070e3302
06141bd430d7fc02
1cf7de2cf331e5f4
f6e018d61aecffef
0607f410ed0458ef
eb0c08e01bd2cb38
0f2b10f7cd244eec
d1f1fde62e1cf6f4
023aee26fb2cd824
d9f9180a29e709f1
fbe8ef15e3fbf106
03ac05e90df5d40c
1016c2e6c7ec0d0b
eefb1ba9f714f4fa
ea01fff8e6360d5a
dbf5dbf30c11de0c
081cea07fbd8f6f7
1d11f1eeb10615ed
df341427d9163f2d
f5e017d51aebfeef
0607f411ed0557ec
eb0d07e019d1cd3a
112b10f7ce264dea
181fedff0015e809
ff22c605dbfcfe21
dabe4c0d04e00dd3
f226f61cebe11611
e80628023a07e506
1143efe6fbfe3ad9
fdbcf0d03bc0e5d7
0e074e371f0e1e08
0e20ffea21e8cbfd
170316180cfb08fc
e8d4f7cf26f9dd18
021bdffc04282545
e8e815e259b40ef3
fecee5231cec06e5
04ecdceb1721ed07
1f19f428f406fd00
191eedff0115e90a
0022c607dbfd0021
d8bf4c0b03e00bd2
f326f71deae21711
090609f519fbdcfc
303bcb24e7f9fffa
f9e520d0f4b7fa0f
f4272601df04271c
0fe3e7061ee4d21a
040925e9e4070e0c
bedb0607f7011220
bd10e82dfa04141a
ecf419fbe901d1e7
0129fd0ef4dc2303
251c07de05eb033b
3b24e660000908db
12fb170738f0f9d7
00dafffdfe062010
e7020df927f6ffd8
533c1642af123451
090508f518fadcfd
3239cc26e7f9fefa
f8e51ecff1b8fb10
f5272700e005281b
18d2f4e002c1e80e
e42a0c2d1bf23a07
ece328ee37fac6f4
e7024fdfe821cc0b
f2f213cae6f244d0
32fbe9e3cff109d3
f5eaf6ce1118f900
2e18fd35dd141514
e9e32dc62e1ff806
fc0de927cd2212eb
f2c3ea08fbfcdde5
0aeb08d6cc2b2717
cfecfcdee0f5aff3
02f3de28010a2f02
ee0411db1001ef26
f720e4e8df0f172d
16d1f3e000c1e90f
e52b0d2d1af13a05
ebe327ec37f8c6f6
e7034edce922cc0d
dde3e8f716dcdb08
160aec0bf127e121
ddf30cfdfdf80c17
242fdf28af3125f7
f5000af01bf7ffe1
f832354107eef50b
d904efde17e2f2c5
dcf9e001f7d72604
f50ce8e520dce0ea
1e0a0440e401119a
20ef03bafde4d4f3
f22ffc0cdee944fd
05e613041dd606c3
fb1ec41b141cfd16
f7f0feea1b28a9f7
360cfdba0bfd0fd0
dce5e8f815dcdc0a
1609ec0bf227e222
dcf50cfcfdf80d17
252de029b13425f5
dfeb04eef723e617
200df941f604f0ff
f2c5100c0ce6121c
e330050c0f4ce8e7
eaca0be5f2f8c6d9
20270941c8fe09fa
fdfd0c0919060fd6
fb280604d3011625
cb17f4f0f8f5c714
dcfaeff7da131d00
ecf8ea2b0b06c1f9
f5ffbc420420381e
2df4dff537e5ffe2
25eb1944acfe020a
d2b71fd8fbe70511
1bd4ff0c091157ed
deec03eef824e718
200bfb41f605f000
f0c6110b0be6131b
e531050c114ce8e8
0607ece30ee2ef1a
011f0712d6ea1902
19f100f00cdcda0b
0c62d8dad40e1a14
c6210fd62efcfcfa
fe2004fd0c321316
f5f6eae1e6e0d7ff
1e01fbecf919e9fb
03da06f61ee0e9c1
070718d9ee1443e7
edc9cfd613efcc14
04ff1d400cbff4ce
bc0919ee010cc2e2
112deb092222020f
0bfc15992dea0a0d
19e9c233b8f40422
0606ebe40de1f01a
021f0812d5eb1902
18f000ef0bdcdb0c
1062d7dcd5101b13
e9b205fee216b933
23e91bfcc604cb18
e3e500cc23d0e9da
1a2b1323f630f405
f8fb13da1c03d6f5
fc09082902f83f0b
26d808ee43f006f0
f2eb041c0012f7ee
e8f504f113fdc2ec
122c1cfac7261ee1
1037f2c5ee04c8e6
271aef08d9eb2711
08f301dd01e2a9d7
1cf1d305f53b0fe2
e6fbfcf9ddd43612
2943df03f2deebdf
e6b304fee317bb35
22e81bfbc606cc19
e2e6fecc22cfe8db
1b2a1522f731f405
f5e9d3e5f812fe23
2d0d4a1ad0fb0200
27f703ce1bc6d005
13f0e5f21e53fb14
e2e104c74aadec0e
53eaed28ec240b0c
15f231d4e9fdd400
29140d26f3093a0f
31e7ee171cfc11ea
3520ef191fef06ed
e4ed2f0000f0da13
0e11200dd6e6f7d2
dadaf3fbfce5b1e2
12030810ddf1e725
04ef28f92001f2e2
d917f61ae6f646f1
f4e9d2e6f912ff23
2d0b4b17d0fd0200
26f602ce19c5d007
13efe4f32152fc14
ffa2efea0ef2c6ef
391e181cfaf25604
30c70cab26d40d1f
f41cd118e30a261b
c0f8faefd7fcfc09
1632f810dde03c16
fa03080e2ef9cdc3
0b16fe0ecd1527d1
e4fef70718df0e0f
fe14f843cfef2ffe
f20223d8fbec1629
1cf726ea1f12e7f6
fddee1e2ef05faf9
10e4e4fbd62c0a06
090d0806ffc316f4
38c7212d041e1fff
fba2eeea0df2c6f1
3a1c191bfaf25601
2ec609aa25d30e1e
f51cd219e40c271a
e30523e1d4deeb2d
45091b30b60e50f5
13d10af34008f911
ec02dbf6d0112217
def59fc2eecc0414
261bee1be8080a02
e712facb10dde405
f5f7fd1ffbf7fff6
00dcf00324d9eae5
1ee9d614b6f3fb08
ddc611de0c0315dd
e1fc2949e31617f8
f9e40635d701f0dc
132fdbcff00d1cfc
eff2f0e7dde3d810
1b04131e261239f4
e30622dfd3dfed2e
45071c2fb61150f2
11d009f24106f911
ec03daf7d0122316
e511ecd0f6c6ee09
1439c927c60237f7
0eed14b0e60ac416
3533fb3de5132706
0907ccd806f4f5de
3a05061a15061404
10da0df726e1200b
f6d8052be70e2a2c
d019feee0815ef25
1f0ff9fef3d2cdff
24f71b3ce3d4b017
160e0921e82622f4
f0f1f6e716f6dcfd
e11c210ad5ff0105
ceedd53a21c6e411
341dea15002de70d
e612ead0f3c6ee0a
1638ca29c60436f5
0dec11afe70bc518
3731fd3de5142705
e92ee8e92c00e618
15fe2626081342eb
cbf10ad5f2caf4f1
f02917ff3d2211f4
0dfff3d93afaddf8
2216ffeb1304242d
d8dc28adfbf418fa
e8260c1ec5221dc0
eecef1ff23e1dbd1
082fe1f1093b3e09
d4ddc11c012ed615
0c03c430f1f724de
f905fbd412d324ec
0007fc0be7e90f01
ebfa27eb16d824ff
27d02812d70a0de9
ea2fe7ea2cffe719
15fd2725081341e9
caf309d5f0caf3f1
f12917ff3e1f10f3
caf821c008fbd220
170419ded01f17ed
d71207dc05e4f110
280dfa3ee80426fa
eb09fddbff10dfe8
15dbe0f5fff427dd
e404380514d7f7c7
0a1d43ffea2905ee
fb0fd5dff51214f5
1c48020eeaeb1bfb
f3e3f31419e1bb0d
01df26ffe8110617
0ed6dcc703dec6fb
f3d2f405da3d1109
07c110e1b9f5e914
1e5cfd3ee12ac5e6
cafa1fbf07fbd422
170418ddd22117ec
d81405dc04e4f110
280bfc3fe80525f9
112644110011f7fa
fe020a3de60c24ff
0b0d26e8fdeccc16
3c182a1719fa37e7
f3efffef16cad707
2afdfd2b050a07cd
f202ff24ecd410f0
1732e91ffcfcdb05
05dfdf143509fc0a
f9f1510dac323403
e0fadaf7e9f3fe03
212b0133dd150906
c4dafff721f60100
e61aef38270601dd
d40d0db70baaf102
221220f3eafd612c
1325450e0111f6fb
fe020d3ce70d24fe
0b0d25e6fceccd18
3d162b1519f936e5
