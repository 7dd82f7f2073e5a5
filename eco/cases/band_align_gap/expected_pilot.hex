0128426d
112fc22f
213601fa
313981ca
01408190
11440156
21470130
