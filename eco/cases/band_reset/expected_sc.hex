050f6df6cfb2
f6bfb209404e
f9dec2064142
06314006313f
f6bfb109404d
04ef6dfb2094
fb3095095050
f6dfb4f6efb2
fb3094f6dfb2
050f6c04ef6c
f6bfb1096050
fb209404ff6b
04df6d04df6a
09204ffb3095
04ff6df6dfb1
039f91fb3095
09404f04ff6a
04df6c09404f
095051fb1094
04df6d09604f
092050fb2093
051f6afb4096
09504ffb1096
04ef6e051f6c
fb3093f6dfb4
fb3095050f6b
fb3097f6efb3
04ff6d04df6c
fb309509304d
09404f09404f
09405004cf6b
06e03cfb1094
fb109204df69
fb109509204d
f9dec0061141
063140064140
04cf6c09204e
fb2095050f6b
fb209304ff6e
09404f051f6c
09504f050f6c
04ef6c04bf6d
09504f04cf6d
09404e04ef6d
04ff6df6dfb4
04df6d04ef6b
04ff6dfb2095
07003cfb4093
fb309409304f
fb409604df6c
09404e04ef6d
f6cfb309504d
09304e09404c
050f6bf6efb2
04ff6cf6cfb3
04ef6c04ff6d
f6dfb3f6bfb1
f6ffb2fb1094
09505009404d
f6cfb204ff6b
09405009404d
fb3094f6cfb4
f6bfb309704e
06e03cfb3096
04ef6d09404f
fb109509304d
f9bec006313f
06313f06213f
fb209604ff6b
09504e09404b
04df6bfb3094
09604dfb3093
04ff6bfb2095
fb2095fb2096
04ef6efb4094
09404ffb4095
04ef6cfb4095
09504dfb4093
fb2094f6efb4
07103bfb5093
09604e09504c
f6cfb204ef6d
094052094050
04ef6bfb4093
04df6dfb2094
04ef6cf6ffb1
09605109604f
fb3097f6dfb3
051f6cfb2095
09404e09704f
09304efb1095
fb2094f6bfb2
09604ef6dfb0
04ef6c09604f
04df6df6efb3
fc706f04ff6c
09604e09304e
04ff6bfb3092
f9eec2063142
063140063141
09404ff6dfb1
fb2093fb4096
fb309404df6b
f6dfb3f6efb3
051f6e04df6c
f6dfb109504f
f6bfb3fb4093
f6cfb1fb2096
050f6df6cfb2
f6dfb204ef6c
fb009509304f
f93fc6f6dfb1
04ff70fb1095
f6cfb309504f
09204ffb0095
fb209409404e
fb309504ff6a
fb2096095050
fb1096f6efb4
09804e09404f
09404efb0094
051f6df6dfb1
09304ef6dfb3
fb3095fb2093
04ef6d09504f
fb309404ff6d
f6ffb1096050
06e039f6dfb2
fb209604ef6b
fb109509604f
f9bebe06213f
06213f063140
09404f09404e
f6cfb3f6dfb3
04df6d050f6f
04ff6c09504f
f6bfb4f6dfb1
fb109304ef6d
fb1096fb4095
f6bfb1f6afb0
04ef6e09404e
09404efb2094
fb009404ff6c
06f03c09504f
04ff6e09404f
09204bfb3094
04cf6efb4095
09504ffb0093
fb4096f6efb3
f6afb1f6bfb1
04ff6d09504c
09304df6cfb3
fb409404cf6f
f6efb409304e
04ef6efb4092
f6cfb3fb4093
fb209604df6c
f6ffb109504e
04ef6c04ef6a
f93fc409304e
09404dfb2094
04cf6f09304f
f9fec0064143
062141061140
094050050f6d
09204efb1096
09504e09504d
09404f09504f
09304ff69fb4
04df6d09604f
f6efb4fb0096
f6dfb309304d
051f6c04ef6a
f6cfb3f6efb2
050f6b04ef6c
f91fc6050f6e
f6cfb309404d
f6efb2f6afb2
09304f050f6b
f6cfb1fb2094
fb3094fb4094
04ff6b051f6c
04ef6c09404f
050f6bfb3095
fb2094fb5094
f6bfb204ff6d
09404d050f6b
fb2093f6cfb3
f6bfb4f6bfb4
fb1094f6bfb0
04ef6dfb3094
f93fc7f6efb4
f6efb204df6b
fb2096fb3093
f9dec0063141
06413f06513f
fb109504ef6c
fb3093050f6c
04ff6af6dfb3
fb209309304f
09704ff6cfb1
f6bfb3f6dfb2
f6cfb204ff6c
094050fb2095
fb109509204f
04ef6d050f6a
09504dfb2092
06d03b050f6a
04ff6ffb1095
f6cfb1fb0095
050f6f09604d
04ef6a050f6e
095050fb1094
04ff6efb3094
f6afb1fb2095
f6afb3f6cfb3
f6efb209504f
f69fb2fb2093
096050052f6d
f6dfb104ef6b
fb009404ff6d
fb409304df6c
f6cfb1f6efb1
f90fc6f6efb2
f6cfb3f6cfb2
f6bfb109404f
f9fec006413e
063141065142
04ff6df6dfb3
f6ffb2f6bfb4
04ef6efb1093
fb2093f6bfb4
fb309709704d
f6cfb404ef6e
f6bfb309704e
04ef6e09504e
09604e096050
04ef6cfb2094
04df6bf6efb2
03af9004df6b
fb309709504e
fb209509304f
f6dfb2fb3096
051f6d04df6d
f6cfb3fb4092
04ff6dfb2095
04ff6a050f6f
f6bfb104ef6e
f6efb004ff6a
f6cfb209204d
09504d050f6c
f6bfb2f6cfb3
09604ef6bfb2
09504ff6bfb0
09504ffb2095
07003b09404e
04ff6d04df6e
f6dfb3f6efb3
f9eec006413f
062142063140
04ef6dfb1095
f6cfb0fb4093
09605009404d
09504d050f6b
051f6efb3094
fb4095fb2093
094050fb2094
04df6d04ff6b
f6bfb2fb2095
04ef6df6ffb2
09204ffb1096
fc506f04ef6e
051f6dfb1095
09504f09304f
09605009404f
f6dfb1f6cfb1
fb1097fb2094
f6efb104df6e
fb309609604f
fb309509604e
f6bfb204ef6c
fb209409404f
04df6c04ff6b
fb3093f6cfb1
095051fb4098
04ff6c09204f
fb209404ff6c
039f9104ff6e
09404ffb2092
fb4095f6dfb3
f9eec0063140
06313f06313e
097050f6afb4
09604f09204c
04df6cfb2094
f6dfb2fb1095
050f6bfb5094
09404e04df6b
04df6d09604f
04ef6df6efb2
fb2096fb3096
f6efb1f6cfb2
09304ff6cfb4
07003b097050
fb109404df6d
09604ff6dfb5
09304df6cfb2
fb309409404d
f6ffb3fb1095
04df6cfb3096
f6bfb504ef6d
fb2093f6cfb2
f6dfb2f6cfb4
f6cfb3fb4094
09604ffb3095
09404f09604c
fb3095094051
09505009504f
f6cfb2faf097
070039fb3094
fb4096fb3094
04ff6b09304e
f9febf064142
063140064141
04ff6df6dfb1
04ff6e095052
09405104df6c
04ff6efb2095
09504f04ff6c
f6cfb2fb3094
09404e096050
09504d09504d
f6cfb3f6dfb3
f6cfb2fb2095
09504ffb4096
07103af6efb1
09404e09204e
09304e04ff6c
fb309104ef6a
fb209609704d
f6bfb3f6ffb3
f6cfb2f6afb2
04ff6b093050
095050fb4094
f6cfb3f6bfb3
04cf6c04ef6d
fb1097f6bfb2
fb209409504e
fb4093fb5094
fb1095fb6094
f6dfb3fb2093
fc607009604d
f6bfb209504d
051f6bfb2095
f9cec0064140
06313e063140
f6bfb0fb3096
04df6bf6dfb3
f6afb209504d
09604dfb3094
f6efb3f6bfb3
fb109509504e
fb0095fb3094
fb3094f6efb1
fb2095050f6b
09604e09604e
fb6093fb3095
06f03c09304f
fb0095fb3094
fb3096fb4095
fb4095f6afb2
fb0094f6bfb2
f6dfb3094050
09604f04ff6c
f6efb204ff6e
04ff6dfb3094
04ff6cf6dfb3
fb1093f6cfb1
fb3095051f6a
04ff6e09404e
04df6d04ff6a
fb2096f6bfb2
09405009504c
f90fc809404d
09404dfb0096
fb3094f6efb2
f9dec2063141
065142064140
fb309504ef6c
09405004ff6d
050f6d09304d
fb2096f6cfb1
09304f092050
04ef6c09504f
04ff6efb2096
f6cfb104ef6a
09504f09404e
fb209404ff6d
09404d04ef6a
fc307009404e
f6dfb309404f
09604e09604f
04ef6c04ff6d
09504f09604e
f6afb2fb3092
09304e04df6b
fb4096094050
09504ff6dfb1
f6cfb104ff6e
f6cfb304df6c
f6dfb3f6efb3
f6dfb2fb3093
fb3095fb2094
09504ffb2096
04bf6d051f6b
039f9004ff6a
09704efb1094
050f6df6cfb1
f9eebf064141
063140063140
f6bfb209304e
f6bfb4fb1092
f6bfb309404d
04cf6df6efb4
050f6e09504f
fb2093f6dfb2
f6dfb4fb3096
fb109304ff6b
fb309504ff6c
050f6afb3092
f6cfb1093050
fc407009504f
09505109504e
fae094f6bfb4
fb409404df6b
09504efb0095
fb1096f6dfb2
09604e04ef6c
f6cfb209504e
050f6f050f6e
f6bfb304df6d
09404e04ef6c
f6bfb4051f6b
fb4095fb3095
04ff6cfb2095
f6cfb409504b
09604df6ffb0
03bf90f6efb3
050f6f04ef6c
f6dfb4fb4094
f9cec106413f
065140067140
04cf6b04ef6a
fb6096fb3096
fb5093fb2095
fb309609504d
04df6e09504e
fb409609604e
096050fb5096
09804e09404d
04ef6bf6dfb5
f6bfb104ff6a
04cf6bfb2095
fc406ff6cfb5
095050f6bfb5
04cf6d04df6d
fb309604df6e
f6bfb1f6bfb1
fb309404ef6d
fb2093fb3096
f6bfb204ff69
f6dfb1fb4095
09204ef6efb4
f6bfb404df6a
f6cfb304ff6b
092050f6efb3
04df6d04ef6d
f6bfb0f6dfb1
fb4096f6efb3
fc607009504e
fb3094f6afb3
f6efb309504e
f9aec206713e
06513f06713e
f6efb4fb4095
fb3093fb2093
09504d04cf6b
fb409404ef6b
fb209509504e
fb309504ef6c
f6bfb3f6bfb3
f69fb209704c
f6bfb709404d
fb309309504c
f6afb3f6cfb3
07203afb4096
09604ff6bfb3
04ef6d09404e
09304df6afb5
04cf6cfb4093
f6afb504ef6d
fb2095fb6093
fb5095f6dfb2
f6dfb1fb4093
f6cfb309304e
fb1095fb2096
09404c09404c
04cf6dfb4095
09804d09204e
f6bfb1fb4095
fb5094f6cfb1
07103af6efb5
09404ffb1096
094050fb3095
f9cec406513f
06614006513f
fb1098f6bfb3
04ef6c04df6a
04cf6bfb4095
09504c09504e
fb209604df6c
f6dfb2f6dfb5
09304f04ff6c
fb109709604d
f69fb5fb4096
04df6bf6afb2
09204cf6cfb1
fc6071f6bfb5
04df6cf6dfb3
fb309609404e
f6bfb509604f
f6afb4fb4095
04ef6dfb3095
fb4094fb6097
04cf6c04ef6c
f6dfb3fb1093
09504f09604e
09604b09704c
04cf6c04df6c
f6bfb509704c
fb3094f6efb3
fb3095f6efb4
09404efb3096
038f90f6cfb3
04bf6c04cf6b
04df6afb4095
f9aec306413e
06413f065141
fb3096f6cfb2
04ef6bf6cfb4
f6bfb2fb1094
fb509309504b
fb309409604c
04cf6c04ef6b
04ef6d04df6b
04ff6c04df6d
04cf6d09304f
fb309309304c
f6afb104ff6b
f90fc604ef6d
09305009504f
04cf6c04df6c
f6efb4050f6d
f6bfb204ef6c
09605009404f
09604f04df6d
fb309409404d
fb3095fb6094
fb2092f6afb4
09404bf6cfb3
f6cfb209304e
09504dfb5094
f6bfb309504e
fb309204ef6c
04af6e09404c
f91fc6fb5096
f6ffb409604d
fb2097f6bfb0
f9bec006613f
06614106513e
09404f04df6d
09304b09304c
f6bfb304cf6a
fb209604df6d
04ff6d09704d
fb409409604c
fb309609604f
fb5096fb4095
04ef69fb4093
04ef6b04cf6b
09404cf68fb3
f91fc7fb2097
fb5096f6efb3
fb2093fb1096
09504d09604d
fb3095fb3094
f6cfb409704e
fb3095f69fb2
04cf6909504f
04ef6afb4093
fb1095fb5094
04cf6a04df6a
09604ffb5096
09704cf6cfb1
04cf6c09504e
04ff6bf6dfb2
fb409604ff6c
f91fc504ff6a
04df6cfb2095
f6afb6f6bfb5
f9cec306713e
06613f065140
f6afb6f6afb3
09604ff6bfb1
f6cfb404ef6c
04ef6c09404e
09504f09504f
09604d04cf6b
04cf6bfb2097
f6bfb3fb3095
09604e09604a
f6bfb309504d
09205004ef6d
070038fb5096
f6cfb5050f6c
f6dfb409404c
09404efb2095
09305004ef6c
fb309509504e
04ef6e04df6a
fb3095f6bfb3
f6bfb309304d
04ef6df6cfb3
fb309409504e
04ef6d09604e
04bf6d04ef6b
09404f04cf6d
fb4094fb6094
04ef6c04bf6a
f8ffc509504c
fb2095f6dfb4
fb2095f6bfb2
f9aec1066142
06613d06513f
f6bfb209804f
09305004cf6b
fb4093f6bfb1
fb3094fb1093
fb4096fb4094
04bf6ef6bfb4
fb5095f6dfb4
f6dfb309404d
f6bfb2fb5095
09504f09404d
f6cfb209504d
f93fc604ef6b
09504dfb3095
09604cfb2094
04df6904ff69
09504ef6dfb4
fb409704cf6b
04df6b04bf6b
f6cfb409604f
04ef6a09504e
fb2094f6cfb4
fb109604df6c
09704f04df6c
f6cfb404df6c
09505004ef6c
09204d04ef6c
04ff6b09304d
f90fc8f6efb4
04cf6df6cfb4
04df6cf6cfb2
f9bec406413e
06513f06513e
f6cfb309404d
f6dfb4f6bfb6
fb3094f6cfb2
f69fb209504d
f69fb4fb1096
fb1094fb3096
04df6d04bf6c
fb109309804f
f6cfb504ef6e
fb409609504e
04ff6df6bfb4
03df91fb4093
04ff6dfb1096
04ff6cfb2094
fb409609604c
04ef6cf6cfb2
04ff6cfb3095
f6afb309504d
051f6cf69fb3
fb309409404c
fb309504df6b
fb209609404c
09504ffb4095
09604d09604e
04df6bf6dfb4
04df6a04cf6a
04df6c09804f
06f03afb4095
04ff6d09404f
f69fb209504f
f9aec106713e
065141066140
fb3095fb5094
09604dfb5093
fb1093f6efb2
fb4095051f6e
fb3096fb4094
f6efb5f6efb2
f6afb3f6cfb3
09404df6cfb3
050f6c09604d
fb509209404c
f6bfb304df6c
f91fc804cf6c
09504ff6afb2
fb309309404c
fb309709504d
09604c09604e
fb4096f6ffb2
fb4095f68fb2
f6dfb3f6bfb4
09504cfb4094
fb2093096052
09704dfb4093
04df6af6bfb2
09504d04ff6b
f6bfb4fb4093
f6bfb404ef6b
fb209304bf6d
f91fc704ff6c
fb309709404f
f6bfb309504e
f9aec406413e
06314106513f
04ff6af6bfb2
09704ffb3095
f6bfb409504d
09404ffb5097
f6cfb4f6dfb2
09704dfb3094
04ef6cf6ffb4
09304d04ff6c
09504ffb3096
09604efb5096
04df6a04df6c
fc407109404d
fb309709404d
fb3093f69fb4
04cf6e09504b
f6cfb109504e
04ef6bfb2095
09504c04ff6c
fb3094fb2094
04cf6c04ef6d
f6cfb504ef6e
09504d09604b
09304ffb3095
fb409509604d
f6cfb409404e
f6dfb204bf6a
fb509709404b
06d03b09704e
04ff6df6afb2
09604c04df6b
f9eec206213f
069140066140
04df6d04df6e
f6efb104df6b
09604c09504c
09604df6efb4
04ef6efb4098
050f6b04ef6f
09504df6efb2
04af6d04ff6c
f6cfb4fb5096
04ef6cf6efb1
050f6df6cfb3
03af91050f6d
f6efb4fb2096
f6cfb2fb4094
f6bfb4fb4094
f6cfb4fb4095
fb5096f6afb3
09504f09204c
f6bfb4fb2093
fb3094f6cfb3
fb2095f6cfb2
fb3096f6cfb4
04df6c04df6c
f6afb4050f6a
fb2095f6dfb5
f6dfb204ff6b
fb3096093050
07103bf6ffb5
fb7097f6dfb4
04cf6cf6bfb4
f9bec206513e
06213e064140
050f6cf69fb5
fb3095fb2096
04df6cf6bfb4
fb209509404b
f6dfb404df6f
fb4094fb1092
04df6df6afb4
fb209504df6c
04cf6dfb1095
f6cfb309204c
fb309504ef6c
fc8071fb5094
f6cfb3f69fb2
fb409309504c
fb3095f6cfb2
fb4095fb1094
04ef6d04ef6d
f6dfb2f6ffb4
04bf6cf6dfb2
04ef6b09604f
04ef6df6cfb4
04ff6df6cfb3
095050f6cfb5
04ff6d04ef6c
fb209404ef6b
09604e09304c
04df6ffb2095
fc406f09604e
f6cfb109504d
fb1094fb1095
f9eec106113f
065142063141
f6bfb4051f6c
04ef6df6efb3
09404ff6cfb3
04ff6bfb3095
f6efb4f6bfb3
f6bfb1f6cfb2
04df6d04df6c
051f6bf6cfb1
09504f095050
09604ef6dfb2
04ff6dfb4096
06f039fb2094
09504efb2095
050f6904ff6e
f6bfb1fb3092
050f6dfb3095
f6efb1fb0095
fb209409404e
09504f050f6d
09404ff6afb2
04ff6bfb2097
f6bfb4fb1095
fb309409404e
f6cfb3fb4096
fb2095fb3095
04ef6df6cfb2
04ef6e095050
f94fc5fb4094
04ef6bfb3094
fb209309504e
f9dec2065140
064140064140
f6cfb1050f6b
04ef6df6efb1
fb4094f6bfb2
fb2095fb0094
fb109509604d
09404e04cf6d
04ef6e04df6c
f6efb1fb2094
fb4092f6cfb3
fb2094fb3094
04ef6d09404d
fc6071050f6b
04ef6ef6afb2
04df6cf6dfb2
04ff6af6dfb2
09604e09404e
f6ffb3fb2093
fb2094050f6d
09604e051f6a
04ef6d04ef6c
04ff6f09404d
fb1093fb1094
04ef6d04ef6b
fb3096fb3094
050f6cf6efb3
fb309509404d
04ff6e04ef6c
039f9104ff6e
04ff6cfb3096
fb2095f6cfb3
f9dec1061140
064140065140
04ff6cfb1094
094051f6afb3
09604efb0095
09504ff6cfb3
fb1097f6bfb2
fb109609404e
fb009604ef6b
09205009504e
04ff6a04df6c
09604e096050
fb2096fb2094
03bf91051f6b
f6efb4f6dfb4
fb109509304e
04ef6cf6bfb3
04ef6e04ff6b
f6dfb2f6dfb2
fb209604ef6c
04ef6d093051
09404df6cfb4
f6dfb304ef6c
09304dfb2092
04ff6df6bfb3
fb0094f6cfb0
f6dfb3096051
f6ffb1f6dfb0
09304e04ef6e
f92fc709404e
04df6a096050
04ef6b09604e
f9eec206513f
063140062141
fb209504ff6b
09604ff6cfb4
09504df6dfb1
04ef6cf6cfb2
04df6efb1095
09504cf6cfb2
04ef6d094050
04ef6cf6dfb2
f6efb204ef6b
04ff6bf6efb3
04ff6cfb3097
fc507009404e
f6dfb5fae095
fb009409404f
fb3096050f6d
092051097050
f6dfb2fb1096
f6ffb204ff6c
09304ff6bfb2
f6bfb404ef6c
f6bfb4f6bfb2
f6bfb4fb3092
fb2094f6dfb4
fb4097f6cfb2
04ff6dfb4095
fb309504df6c
fb3093f6dfb2
f91fc509404b
fb4096fb2096
04cf6c09404e
f99ec206613f
06713f066140
09504ff6bfb1
04ef6cfb4096
f6afb3f6cfb5
f6bfb2f6bfb6
fb209504df6b
04ef6b09604c
09504d09404e
04ef6e04bf6b
09705209404d
04df6afb2093
fb309609704e
fc406e04ef6a
fb209409404c
04cf6b09404b
fb1095f6bfb4
04df6cfb2094
04ff6df6dfb5
f6bfb404df6a
fb309409704e
04df6904ff6b
09304efb2094
fb5096fb1093
09304e09504e
09504ef6bfb4
f6cfb504df6b
09604cfb2095
09404e09504d
fc807004ff6b
04ef6df6dfb4
fb1097fb4096
f9bec106513f
065140063142
f6efb4fb4095
fb2093f6ffb3
09404d09604e
04cf6ef6dfb4
09304f04ff6d
fb4095fb4095
fb3096f6bfb3
04ff6df6efb3
09304dfb2095
f6dfb3fb3094
09504ff6dfb6
03af9109504d
09604f04ef69
f6cfb309404d
fb609409704d
fb1096fb2095
09504efb5094
fb309609304e
f69fb4f6cfb3
f6cfb504df6a
04ef6d04ef6c
f6dfb609404e
04cf6d04cf6c
04cf6f04ff6d
f69fb309804e
04ef6a04df6d
f6bfb4fb2095
06e03809504f
04ef6efb1094
096050f6afb3
f9cec4064140
06713e06713e
04df6d09604b
04df6e09304f
f6dfb404df6c
f6afb3050f6b
fb609704ef6a
09504d04cf6d
09504efb4096
fb6095fb4094
04ef6d096051
f6dfb3fb5095
f6cfb304df6d
f91fc7fb5094
09405009604f
09204d04df6f
09304c09504e
f6dfb4fb5094
fb3096fb5097
04df6bfb4097
fb409509604d
f6bfb2fb7096
fb409509404f
04ff6d04df6b
f6dfb504df6d
fb4094094050
f6bfb304cf6b
09404dfb4096
f6bfb2f6dfb1
fc306ffb6095
09604e09604c
09404dfb0095
f9aebf06513e
06513f064140
fb2095fb2096
09504e04ef6a
f6bfb2fb3095
04cf6dfb3095
093050f6bfb0
09504c09504c
f6dfb209504d
09404e04df68
fb309604ff6a
f6efb309604d
fb2096f6bfb1
06f03bf6cfb2
095051fb3094
fb3095f6cfb1
fb409709504b
09604ffb4094
09404dfb4096
fb3095fb4095
04cf6b09504e
04df6d04ef6c
09504efb4095
04ef6bf6dfb4
f6bfb4f6afb5
09404d09504e
fb3096f6bfb7
f6afb3fb3093
04cf6c09504b
f90fc704ff6c
09404e097050
050f6afb2095
fa0ec2064142
06513f06113f
f6dfb109404f
fb3094f6dfb1
f6cfb2094050
04ef6c04ef6a
fb4093f6cfb1
f6ffb3fb3095
09404ef6dfb3
04ef69f6bfb2
04ef6d04df6d
f6cfb0f6efb3
f6cfb404cf6d
f91fc3f6cfb3
09404e04ef6d
094051fb1095
04ff6cf6cfb3
f6bfb3fb2094
04ef7009404e
fb2091f6cfb1
09404ef6cfb1
f71fb1050f6d
094050f6dfb3
fb4095fb5096
fb1095f6efb1
09504e04ff6b
04ef6d09404e
fb2096f6dfb4
093050095051
03bf90f6cfb2
f6efb3095050
050f6d093050
f9debf061140
063142064142
09404f04ff6a
04ef6c09304f
050f6df6cfb1
f6dfb209704c
fb3093f6dfb4
f6cfb109304d
fb3096fb3095
050f6cfb1094
f6efb204df6c
f6cfb1f6efb2
f6cfb2fb2093
fc706ff6efb1
fb209404ef6b
09604ffb1091
04ff6efb3093
04ff6c09404e
04ff6efb1093
050f6d04df6b
09604cf6dfb3
f6bfb4096051
09604efb3095
fb1094fb2097
04ff6a04ff69
f6dfb309404f
09305109504d
f6cfb1050f6b
fb2093f6cfb5
06e03bfb4095
04ff6dfb1094
f6cfb2095050
f9dec006413f
06213f063140
09304ef6cfb3
09405004df6b
fb2095fb3096
f6dfb2f6afb1
f6efb2fb0094
095050095050
09604ff6cfb4
09504ffb0093
050f6dfb2096
fb2096fb3094
fb109204ef6b
070039051f6e
09304e09304e
f6bfb309304f
04ff6c095050
fb3094f6bfb0
fb3095f6dfb2
fb4094fb1094
fb409609404f
fb3093050f6b
f6bfb1fb2095
fb109409304d
f6cfb3fb0096
04ef69f6dfb1
093050095050
f6dfaf09504d
fb1095094050
f91fc6050f6d
f6efb409204d
09604ff6dfb3
f9dec1064140
06313f064140
09304ffb2094
09404f04ff6e
09404ffb3093
09404d050f6c
050f6ffb2096
fb2095f6bfb3
09404efb0095
f6dfaffb2093
f6efb2f70fb3
04ef6c09504e
04ff6afb0095
fc506d09404e
f6dfb2f6bfb3
09704dfb0093
04bf6d09504d
f6bfb3fb3095
fb209409504e
f6cfb3096050
f6afb1f6dfb1
04ff6d04df6c
04ef6c09504d
f6afb209504d
04df6cf6dfb0
fb309309304f
f6dfb2f6afb3
04ff6afb2095
09504dfb2094
06f03b094050
fb2095f6cfb3
fb309204ff6c
fa0ebf061141
06213f064142
fb4093fb4093
fb3095fb3093
09604f04ff6e
fb2096fb1095
04ff6cf6dfb2
f6bfb3f6bfb3
093050f6cfb3
fb1096f6cfb1
04df6d09604f
f6bfb209304d
f6bfb4095050
039f9109504f
095051f6bfb1
fb309309504d
09504dfb4093
04ef6cfb4097
fb2095f6bfb2
09404ffb1094
04ef6b09604d
050f6cf6cfb0
04ff6d09404d
f6bfb109704e
050f6cf6bfb5
f6dfb3096050
fb409204df6c
09504dfb3096
f6dfb3f6efb1
07103a04ff6b
f6bfb2fb1094
fb1093fb3095
f9eec1064141
06413f06413f
fb309204ff6c
fb009504ef6b
050f6dfb3093
09704d04ff6c
f6dfb4faf092
04ef69fb2095
f69fb104df6d
fb309404ff6c
fb3093f6bfb3
09404d09404f
050f6dfb1095
07203bfb4092
fb2094f6dfb4
09504d09504e
04df6d09304e
f6bfb2fb2094
fb3097fb2093
f6bfb209504f
fb3095f6bfb3
f6bfb3051f6d
fb3093fb2096
09305104cf6a
09504ffb3095
09304efb1094
fb409309404e
04ff6e04ef6c
fb2094fb1093
f8ffc5f6cfb2
f6bfb404ef6d
04df6d04ef6a
f9cec206313f
06214006313f
f6cfb3fb4095
f6ffb404df6c
04cf6bf6afb4
04cf6cfb3094
09604c09504d
f6dfb2fb2095
04cf6b04ef6d
f6cfb6fb4094
fb1095fb4095
fb309409304f
fb3094f6dfb2
03bf93fb5093
fb3098fb6096
f69fb404df6d
04ef6dfb3093
f6bfb2f6dfb3
04df6efb2095
f6bfb309404e
f6bfb5f6afb0
f6cfb404ff6b
f6bfb4f6afb3
fb209404ff6f
fb309509404d
09404f09204e
04ff6c097051
f6bfb409204e
04df6c04ef69
07203a04ff69
09505004df6b
fb409509504d
f9aec0068140
06514006313e
f6cfb409504d
09304dfb4094
04cf6a04df6c
04ff6c04df6d
fb309804df6b
f6dfb4f6afb4
09404c04cf6c
f6bfb2fb3092
04cf6bfb5097
fb309409504f
094051f6cfb5
039f9104ff6b
f6dfb7093051
fb2093fb2095
04df6c04cf6c
fb309704ff6e
f6afb5fb4095
f69fb309504f
f6efb2fb4094
04ff6cfb3094
f6afb504ef6c
f6cfb404ff6c
fb209704df6b
f68fb4f6afb3
04cf6dfb3095
09504f04ff6c
f6cfb3f6dfb3
fc807009604d
fb409509604e
04df6cfb2096
f9cec1066140
065141066141
09504e04df6d
04ff6b04cf6b
09204df6cfb2
f6cfb409504e
fb5097f6bfb3
09604d04cf6d
09505009404e
09404e09604d
04cf6ef6cfb1
fb4094f6dfb6
fb4095f6cfb2
03cf8ffb3093
f6efb504ef6f
04cf6bfb4097
04df6d04df6d
09404e09604c
050f6d09404e
fb409504df6b
fb109509504a
09604e04ff6a
050f6b050f6b
04df6cfb3092
f6efb204df6c
fb209404cf6d
09404f04ef6c
f6bfb4fb2094
f6afb309204d
06f03709704d
