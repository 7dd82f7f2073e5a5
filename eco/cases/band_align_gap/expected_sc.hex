fcbf610a1fcc
0330a0f60034
ed9f6612b09b
12609b12909d
09ffce09ffcf
03409e0370a0
f61035f60032
f60031f5f030
fd1f5f0310a0
03509f0340a1
fd0f62f5f033
f5e03303109e
09ffd1f63032
09efd103309d
fcef62f5f032
025078fcff5d
f5f033fccf61
fcff61fd1f62
fd0f600300a1
f5c03503309d
f62033f60034
fd0f610330a1
0a0fd10a0fce
fd1f60fccf5e
fd0f61fcdf62
fd0f620a3fd1
0a1fd10a3fcf
03409f09efcd
f60032fd2f61
0a0fd0fd1f60
f600370a0fcc
077fdc09efce
09afc703b0a1
f6303c0a1fc7
ed1f7613008c
13108c12f08d
fc8f61f6403b
f66038f6203a
f64039fc5f61
03b09d0a1fc8
f6003d09ffc4
f6203a03909f
09ffcb03a098
fc5f6403809b
09afc50390a2
03d09cf66037
09bfc8f6503e
fd9f8d03909f
09bfc903d09e
0380a109dfc7
fc8f6403709c
09cfc4fc8f61
09bfc90a0fc7
f6703cf63039
09dfc5fc4f63
fc6f630a0fc8
f6303909bfc9
f6403a09cfc6
03909e09bfc4
fc7f66fc7f62
fc4f6203a09e
03c09d0a0fc7
fc5f65f6603a
02d07909cfc6
09cfc1fbff65
fbef62f68041
ecbf8413307e
13608013a080
041099f67040
09bfc009cfbe
09afbffbdf65
f6704204109d
f67040fc1f67
fc2f67fc3f69
09bfc1fbff67
fbdf6509dfc1
f6704409efc3
f6a044fc3f67
f63042f65042
f8b03009bfbe
09bfc2f66040
fbdf65fc3f66
04309dfbef63
099fbdfbdf64
098fc109dfc0
fc0f68fc1f65
09afc0fbef68
09cfc004409a
09bfc109dfc0
f68043041099
04109a099fbf
f6504109afc3
09afbf03f09d
09efc009efc3
042096fc0f66
033073fc1f67
047096098fb7
f6a046fb9f6b
ec6f8e139071
13807313b074
fb9f69096fb7
fbcf6b044094
046098f6b046
04609704809a
f67047048097
fbaf6b04609a
fbbf6cfbbf67
048097fb9f6b
046097fbbf69
04a09bfb8f68
048098fb7f69
037072096fb9
fb8f6afb8f69
098fb604709c
fbdf69fb6f67
f68047f68046
f6a04bf68047
09bfbcfb9f68
f69049098fb7
fb6f68048095
f69047096fb9
f69049047096
04a09af68048
046097fb8f6b
fb7f6804b097
04709afbaf6a
fb8f68097fb9
f8e036f67049
093fb5fb2f6b
094fb104c096
ebff9b13f065
140064142062
f6c05104c094
04e09304d091
f6e050fb6f6c
094fb4fb4f6c
f6c04efb3f6d
04f095050094
fb1f6bf6b04e
f6d051092fb1
04d094092fb0
fb0f6cf6c04f
f6f04d095fb7
03b070095fb4
04e095fb3f6d
fb3f6ef6b051
095fb2fb0f6e
faff6c095faf
04f097f6f050
092fb3fb1f6b
04d095095fb4
f6c051095fb5
093fb1050096
fb0f6904d094
fb0f71fb4f6b
f6c050fb0f6c
04c093fb2f6b
fb3f6df6f04d
04c09204e097
f9103b050097
055091053092
093fadfaaf6f
ebdfac145056
146054142058
056094faff6f
091fad08efac
096fac091fab
08ffa9054096
093fadf74056
093fadfaef72
093fb0090fad
091fadf70054
facf6ffb1f71
f70053faef70
055091090fad
fc3f93f71050
facf71fadf6e
f71053faaf70
fb0f70093fac
093fabfabf70
056092094fae
f70054faef70
091fae091fac
fabf6ef71054
facf6e057092
faff6e055093
f72055093fad
090fab092fae
faff73095faf
f74054092fae
faef6c08efac
fc4f95fb0f6f
fa8f74fa9f74
091fa6fa7f71
eb9fb714704f
14604b14804d
fa6f7108cfa8
fa8f72f73058
f7105af7205c
08dfa605b091
08efa805c08f
090fa905b08d
05908ff6f05b
05908ef7505a
05c08ff7605a
fa9f71faaf71
fa8f70fa5f74
06afc005a08d
f7305c08ffa6
08ffa7f71059
05908d08afa7
fa7f73f7105a
fa8f78fa7f72
05b08dfa9f72
08cfa6f73057
fa6f7205b08d
05908d08afa7
f7105afa7f71
08cfa508cfa7
090fa7f74059
05908d091fa7
090fa7faaf75
fa9f73059090
04406b05b08d
