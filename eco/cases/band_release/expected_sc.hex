04df6bfb0094
09304e04ef6d
f9dec3063141
061140063140
fb4094f6bfb1
fb109609404d
fb4095f6afb2
fb2094f6dfb2
f6efb404ef6d
f6cfb1fb1093
fb3094fb2095
09604f09504c
fb309504ff6c
f6efb3faf097
f6bfb209504e
03af9109404f
09504efb2093
fb309609604f
f6cfb2f6bfb3
04df6c04ef6b
f6cfb3050f6b
09704c04ff6c
fb2097fb2095
09505004ff6a
09205009204e
f6bfb2fb1094
f6dfb2f6dfb3
f6efb3f6dfb1
fb209609404c
050f6afb4094
f6cfb209304f
fc307004ef6d
f6cfb2fb4096
fb2094fb2096
f9eec1064141
06213e062140
fb3095f6bfb3
04ef6bf6cfaf
04ff6cfb3096
09304e09304e
04ff6b04cf6b
fb209309404e
fb2095050f6c
04ff6df6cfb3
09404e09504c
fb2094050f6b
09504cfb3096
03cf91f70fb1
096050f6efb0
f6cfb204ef6e
fb2093f6cfb1
09504efb3094
09205109404e
f6bfb2050f6c
f6cfb209304f
04ef6c09504d
04ef6efb0092
fb5094fb1094
04cf6bfb3095
094050050f6d
04ff6df6dfb2
f6cfb4fb3096
04ff6df6efb3
03cf8ff6cfb2
fb4093f6dfb1
f6cfb3fb0094
f9fec0064140
06413f062140
f6dfb0fb4095
051f6e09404d
04ef6efb2094
f6cfb109404f
09705009604e
fb4096f6efb1
04ff6cf6dfb3
fb209604ff6c
04bf6d050f6d
04ff6d04df6c
f6efb6094051
fc406f09504f
04ef6df6dfb1
04ff6c09504f
f6bfb104df6c
fb1096050f6c
f6efb3fb1095
09404ff6efb4
09404f09304e
04ef6bf6dfb4
09604bfb2095
04ff6e09504e
04ff6e04df6c
04ef6bf6cfb1
09504e09404e
f6dfb5f6bfb2
f6cfb204ff6a
03af9109604e
09504efb2095
051f6e04ef6b
f9dec1064141
063140063141
09305009504d
f6bfb1f6cfb1
f6bfb109504f
fb2095f6efb3
04ff6df6bfb2
fb309304ef6b
04ef6efb1095
094051fb3094
09604efb2093
f6bfb3f6afb3
04ef6bfb2092
03af9109504d
f6bfb2f6cfb2
fb109504df6e
04df6a09404e
09504ffb1096
09504f09504c
f6dfb3f6afb3
04ef6cf6efb0
fb1093fb1095
f6dfb3f6cfb1
09404ffb4096
09204f09404d
04ef6a04ef6c
09404f050f6e
04af6d09504f
f6cfb2f6dfb3
06e039f6dfb2
04ff6cf6bfb4
09805009204c
f9cec206613f
06613f06913d
f6cfb4fb4096
09604e04ef6a
fb3095f6cfb4
09604e09504b
fb309509404e
f6cfb1fb5094
fb109609204e
fb309504ff6c
f6bfb5fb5096
f6cfb109504b
04cf6cfb5091
06f039fb4092
04df6e04df6d
09204e04df6c
09604df6bfb3
09504d09304e
fb4095fb2093
fb309604ff6c
fb3096fb3095
09604dfb5093
04bf6bf6cfb2
04af69051f6c
f6efb5fb2095
04ef6dfb4097
09704ffb5095
09304cf6bfb2
09404f04ef6a
fc607004ff6a
fb5096f6cfb1
f6dfb4f6cfb5
f99ec406413e
06614106613e
04ef6dfb3097
04ef6af6cfb3
09404efb4095
fb309509404d
09604ff6cfb6
fb3093f6cfb3
f6bfb604ef6c
050f6bfb4094
f6dfb504cf6b
09604f09604e
09604df6cfb2
f92fc704ff6b
095051fb2092
fb209604df6b
f6cfb5f6dfb3
fb3095fb3094
04ef6d04ef6d
f6cfb5f6cfb3
09605004bf69
fb2094f6bfb3
04ef6c04ef6a
04ef6cfb4094
04ff6dfb4095
fb209504ef6c
f6afb309504d
04ff6d09704c
f6cfb4f6ffb3
fc807004ff6d
09404dfb1095
04df6cfb3093
f9dec1065140
063140064140
09204e050f6c
09604d04ef6b
09204f04df6a
09504d094050
050f6efb2094
fb209309804d
095050f6bfb3
f6cfb0f6bfb2
fb2094fb2094
fb109509504d
04ef6b04ff6d
03af93f6cfb2
fb4095fb1094
095050f6cfb3
f6bfb209404e
09404e09604f
f6cfb309404c
f6bfb109404f
09504ffb2093
04ef6d09404e
f6dfb3f6cfb3
04ef6e09604d
09505104ef6b
fb2093fb2092
fb209404ff6b
fb409504ff6c
fb509509404e
07203efb3095
04ef6e050f6a
09304efb3094
fa0ebf062140
064141063143
04ef6d09504d
fb009409404f
fb3092f6cfb3
f6dfb2f6cfb3
f6bfb3f6cfb1
fb309304ff6c
f6dfb1fb3094
fb209404ff6e
04ff6ff6bfb1
fb1092f6dfb2
f6cfb304ef6d
06f03b04ff6d
09404e04cf6b
09504e04ef6c
f6ffb309604d
fb2096f6cfb3
fb409509404d
09504e04ff6c
fb2096097051
04df6cf6efb3
fb1095094050
fb2096f6dfb1
fb3096fb2094
f6efb2f6afb1
04ff6c04ff6c
093053fb1095
04ff6d09304f
07103c051f6e
fb1094fb3094
fb309509504f
f9bec0063142
06413f06213f
f69fb204cf6b
f6dfb209404d
050f6ffb3094
04ef6efb3095
04ff6e09304f
09604e09304e
fb209504df6d
f6afb209604f
09305004ef6b
f6cfb4fb1095
fb0094fb3093
f92fc7f6ffb2
04ff6d04ef6d
04ef6ef6cfb3
09604f093050
fb109409604f
fb109504ef6b
f6dfb3fb1094
09604d04df6e
fb209704ff6e
f6cfb309504e
fb309409404f
fb109509504e
fb409404ff6a
04ef6d09404f
fb209404ef6c
f6bfb0f6bfb1
03af9109504f
04df6c04ef6b
fb209704ff6c
f9eec0065140
063141063142
09304e09404f
fb4095fb3096
f6dfb1f6cfb4
f6bfb4fb4095
09404ffb1093
09504f09504e
fb1093f6efb5
f6cfb4f6afb1
04ef6dfb3092
fb309309404c
04df6cfb2097
07003a09704f
09205004df6a
09404efb2095
f6bfb209404f
09504efb2097
093051fb2092
f6efb109504e
04ef6d094050
09304dfb2093
fb2094093050
fb009609404f
fb1095fb1095
04df6b09304f
051f6d09304f
09404df6cfb1
f6ffaf094050
03bf92050f6b
09404ffb1094
fb109509404e
f9aebf06513f
06514206513f
09304f04df6c
04ef6d04ff6b
09304bf6cfb3
fb2094fb4097
f6cfb3fb3094
fb509609604f
09604ff6cfb2
fb2095f6dfaf
04cf6df6bfb2
09605009704d
f6cfb509404d
f90fc7fb2095
09505004ff6b
09404ef6dfb4
050f6c09504e
fb2095fb4094
f69fb6f6bfb4
09604e04cf6c
fb309404df6c
04cf6ef6efb2
fb309409504c
09204d050f6f
f6bfb4fb5095
09504df6efb3
09804e04ef6d
09504d04ef6b
04ef6efb3096
03bf91f6dfb4
04ff6d09304c
04df6c04ef6c
f9aec2066140
06513f065141
f6efb309704e
04df6cfb4097
f6cfb204ff6b
09604cf6dfb1
fb4095f6dfb4
09304c09604d
fb309609704d
09504dfb4095
04df70f6cfb4
050f6e09404d
04ef6bfb6095
fc906f09504b
fb6096fb1095
04ff6bfb4094
04df6ef6ffb3
09404d09504f
f6bfb4fb2097
04df6afb2097
04ef6efb2096
04bf6dfb3095
fb4098f6bfb3
f6cfb2f6dfb3
04ef6bf6afb3
f6dfb609504c
f6dfb5051f69
fb2096fb2094
04df6dfb4096
f8efc704ff6c
fb4096fb3094
f6cfb304ef6e
f9cec106513e
067140066141
f6cfb209504e
04ff6cf6ffb3
09604dfb5094
09404af6dfb5
fb409604df6e
f6afb404ef6b
f6bfb204cf6a
09304f09504e
09604ef6cfb4
09304efb5096
fb3095f6bfb3
03bf9204ff6c
09704f09504d
04df6bf6dfb3
fb409309704d
f6cfb3fb4094
f6cfb4fb2096
04bf6d09704d
04ef6ef6cfb3
09404afb5094
f6cfb3f69fb3
04cf6d04cf6c
09404f09604b
fb209604ef6c
fb209509504c
fb3096fb2091
f6dfb3fb8096
03bf9104ef6a
fb6096fb3093
09404ef69fb3
f9bec206413f
06414206513d
f6afb4fb4095
09504c04cf6c
fb3096f6cfb5
fb209304ff6e
09604ff6dfb2
fb3095fb2096
fb109604df6a
09404cf6cfb4
fb309604ef6a
09704e04ff6b
fb109804df6b
07003a051f6c
f6bfb304ef6c
09504d050f6a
09504df6dfb1
f6cfb3f6cfb3
fb0098fb4095
050f6d09504d
fb309509404e
f6dfb209604f
09604dfb4096
04df6c050f6e
09704c09604f
09504cf6cfb5
fb3096fb3096
04cf6d04cf6b
04cf6df6bfb4
07003704ff6c
fb2096fb2096
04ef6bf6cfb3
f9bec2065141
06613e065140
09304d04ff6b
050f6cfb2094
fb309404cf6b
f6afb304ff6e
f6cfb404bf6d
f6dfb3fb2094
04ef6cfb4094
04cf6d04ef6b
09504efb3096
04ff69fb3091
04bf6b04ff6a
06f03bfb2095
f6bfb504df6d
04ef6cfb4094
f6bfb4fb3093
04ff6cf6afb4
09504e09604c
09704d04ff6c
f6bfb2f6afb5
09304f04ef6c
f6dfb4f6bfb2
09604e09404e
fb2095fb2097
09504f09304d
fb4097050f6a
fb409604ff6a
09504e04ff6c
07103b09704d
f6efb409504e
f6dfb404bf6b
f9aec306413f
065140067140
09404ef6cfb3
f6cfb104ff69
09304efb4092
fb4094f6efb3
fb3095f6afb3
04ff6bf6bfb2
04df6d04ff6b
04df6c09504a
f6cfb409704e
09504cfb3093
04df6b09404f
f91fc904ff6c
fb409609304d
f6cfb309504e
04ef6a04ff6d
f6dfb509604c
f6ffb4f6dfb5
fb4093f69fb1
f6cfb5f6cfb4
fb3096fb2096
04ef6c04ff6b
fb4095f6bfb4
fb309504df6b
09704d04df6b
09404e09404c
f6dfb204ff6a
09804efb2093
03af92f6dfb2
09604ff6bfb4
09704c04ef69
f99ec106613d
06513e067141
fb209404ef6b
04df6c09204c
09504d04ef6b
09304d04df6c
f6afb4f69fb5
09304ff6efb2
04df6ef6bfb2
fb6096f6efb2
04df6ff6efb1
f6bfb209504d
09204d04df6e
07203bf6ffb2
fb4096f6bfb4
09504dfb3094
09404d09504d
09504f09504e
f6cfb409404c
04ef6c09204e
04ff6cf6cfb0
04cf6dfb4096
fb209309604b
fb209609604c
04cf6e09704d
f6dfb4fb4095
09304cfb4094
09404d04ef6c
fb209209504d
03af9004df6d
04ef6b09404f
fb309504df6d
f9bec2064140
064140064141
04df6d09804d
09405004ef6b
f6cfb5f6bfb2
09404cfb3095
09505004cf6b
09604ff6bfb4
f6bfb4050f6e
fb1094fb1093
04bf6ffb2095
f6bfb104df6c
09504efb3098
03cf9209604e
04ff6df6dfb2
fb4095fb3095
f6afb4f6cfb4
04df6c09704e
fb209409604d
09404c04df6a
094050f6cfb3
09404dfb1095
fb609504ff6c
09604df6dfb4
fb2094fb1096
04bf6c04ff6b
04df6ffb5094
09604d04ff6d
f6bfb3fb3092
039f9109604d
f70fb3f6bfb1
04ff6e09304f
f9bec2065141
06313d06613f
f6cfb6fb3095
09504d09604e
09304c09504d
f6cfb4f6dfb2
050f6d09404d
fb3098f6bfb4
04cf6d09604c
04ef6c09704e
04ef6c04ef6b
f6cfb204df6c
09404ffb4095
f91fc8051f6e
097052f6bfb3
04df6dfb4095
f6ffb609304d
fb1093050f6d
04ef6f04ef6d
f6cfb2fb2096
fb2096fb4095
09504efb2094
f6bfb304ef6c
f6afb3f6dfb4
fb309609604d
fb1093fb2096
04ef6bfb3094
fb309609404d
09304cf6cfb4
03cf92f6efb5
f6dfb6fb1097
fb4094fb5092
f9eec406613f
06614106513f
fb309904ef6c
f6efb4fb3093
fb0096f6dfb3
04bf6dfb4096
09405009604e
04cf6d04cf6b
09304ffb3095
f6ffb304df6d
f6ffb4fb3097
fb509509604d
09304f09704f
03bf9109704d
050f6df6dfb5
f6cfb4f6cfb3
09404f04ef6b
fb209409604c
04ef6bfaf095
09504e09704f
f6cfb4fb3096
09304f09504e
04ff6d04ef6b
09404cfb2095
fb309509504e
09504f04ef6b
f6cfb2fb4097
f70fb5f6bfb3
fb209304ff6c
03af92f6dfb1
050f6dfb3095
04df6bfb1096
f9bec1066140
06714106613e
fb5097fb4095
04ef6dfb4094
fb4095094050
04ef6b09504f
fb5096f6dfb5
09704e04ef6c
fb3094fb5094
fb3094f6dfb4
09504dfb4096
09505109604c
fb2094f6cfb3
fc6070fb3094
09605104ef6d
09304d09704d
fb309709304d
04cf68fb0094
09304df6cfb3
09604f04ef6a
fb2097fb5094
04cf6bf6dfb2
fb1093f6cfb3
f6bfb4f6dfb3
04ef6afb4096
fb4096fb6096
f6cfb304df6c
09404cf6dfb3
09604cfb4092
f8ffc6f6bfb6
