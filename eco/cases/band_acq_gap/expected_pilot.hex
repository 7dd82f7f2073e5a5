00ff8366
1107833a
21128300
3119c2d1
012142a1
11290270
212f824c
31334223
013641f9
113901de
213cc1c1
313d419f
