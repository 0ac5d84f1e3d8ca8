diff --git a/doc/interface.rst b/doc/interface.rst
index 7cb2448..b557ea3 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -162,6 +162,8 @@ Address        Name       Access Content
 0x0004         SATURATION RW1C   from release 1.2: [3:0] gain clamp of tx0 to tx3,
                                  [7:4] output clamp of tx0 to tx3; 0 after a core
                                  reset
+0x0005         REVISION   RO     from release 1.4: [15:8] major release, [7:0] minor
+                                 release; reads 0x0104
 0x0100 + 16t+j MAP        RW     shadow entry of tx t, slot j (j < N/8): [6] route,
                                  [5:4] receive beam, [3:0] receive slot (bits
                                  above log2(N/8) - 1 are ignored and read 0)
@@ -170,7 +172,9 @@ Address        Name       Access Content
 
 Every other address is rejected with code 10. In release 1.1 (and 1.0)
 0x0004 is one of them: a read or write of it is rejected with code 10.
-Accepting it is the interface change of release 1.2.
+Accepting it is the interface change of release 1.2. Releases 1.0 to 1.3
+reject 0x0005 in the same way, and accepting a read of it is the interface
+change of release 1.4.
 
 Saturation status
 ~~~~~~~~~~~~~~~~~
@@ -230,6 +234,20 @@ Reading and clearing (host rule)
    has already cleared; no event can come in between, since the datapath
    is empty for at least 5N cycles after a core reset.
 
+Revision
+~~~~~~~~
+
+REVISION reads 0x0104 in release 1.4, the major release 0x01 in bits [15:8]
+and the minor release 0x04 in bits [7:0]. A read is answered with code 00 and
+this value. A write is rejected with code 10 and changes nothing, as a write
+to POINTS or STATUS.
+
+Releases 1.0 to 1.3 reject every access to 0x0005 with code 10. Your software
+therefore reads 0x0005 first. Code 00 gives it the release in the data, and
+code 10 tells it that the block is release 1.3 or earlier.
+
+The minor byte is set in metal, so that a metal-only release can change it.
+
 Where requests meet
 -------------------
 
