diff -ruN a/model/lrf_model.py b/model/lrf_model.py
--- a/model/lrf_model.py
+++ b/model/lrf_model.py
@@ -263,3 +263,114 @@
     """The ring_clk edge from which a tile's ring node sees its fabric domain out of reset."""
     released = edge_after(rise_ns, RELEASE_CLK_EDGES, clk_edge_ns, clk_ns)
     return edge_after(released, RELEASE_RING_EDGES, ring_edge_ns, ring_ns)
+
+
+# tile registers of each revision
+
+REVISION = 2
+REVISION_VALUE = {2: 0x0002}
+
+REG_CTRL = 0x000
+REG_STATUS = 0x001
+REG_STICKY = 0x002
+REG_CHECKSUM = 0x003
+REG_TX_MODE = 0x004
+REG_RX_MODE = 0x005
+REG_REVISION = 0x006
+REG_TX_MAP = 0x020
+REG_RX_MAP = 0x040
+REG_BT_FLAGS = 0x060
+REG_BT_COUNT = 0x080
+
+MAP_WORDS = 2 * (GROUPS + 1)
+COUNT_MAX = 0xFFFF
+READ_ONLY = (REG_STATUS, REG_CHECKSUM, REG_TX_MODE, REG_RX_MODE, REG_REVISION)
+
+RESPONSE = "response"
+ERROR = "error"
+
+
+def listed(address, revision=REVISION):
+    last_misc = REG_REVISION if revision >= 2 else REG_RX_MODE
+    if address <= last_misc:
+        return True
+    for base in (REG_TX_MAP, REG_RX_MAP, REG_BT_FLAGS):
+        if base <= address < base + MAP_WORDS:
+            return True
+    return REG_BT_COUNT <= address <= REG_BT_COUNT + GROUPS
+
+
+def revision_access(write, revision=REVISION, fabric_ready=True):
+    """Response kind and data word of an access to 0x006. A tile whose fabric clock is stopped or
+    whose fabric domain is in reset answers every access with an error."""
+    if not fabric_ready or not listed(REG_REVISION, revision):
+        return ERROR, 0
+    if write:
+        return RESPONSE, 0
+    return RESPONSE, REVISION_VALUE[revision]
+
+
+def revision_seen(status_kind, revision_kind, revision_data):
+    """The revision that software takes from a read of STATUS and then of REVISION of one tile,
+    or None while STATUS gets no normal response."""
+    if status_kind != RESPONSE:
+        return None
+    if revision_kind == ERROR:
+        return 1
+    return revision_data
+
+
+# group error count
+
+class ErrorCount:
+    """The error count of one receive group, stepped once for each clk edge.
+
+    ``error`` is the group's error in the cycle that the edge ends, ``read`` and
+    ``write`` a register access in that cycle. In revision 2 a read restarts the
+    count from that cycle's error, whether or not the group's bonds are
+    checked. A write clears it and loses that cycle's error in both revisions.
+    """
+
+    def __init__(self, revision=REVISION, value=0):
+        self.revision = revision
+        self.value = value
+
+    def step(self, error=False, read=False, write=False):
+        returned = self.value if read else None
+        if write:
+            self.value = 0
+        elif read and self.revision >= 2:
+            self.value = 1 if error else 0
+        elif error and self.value < COUNT_MAX:
+            self.value += 1
+        return returned
+
+
+def read_values(errors, reads, revision=REVISION, clear_after_read=0):
+    """Values that reads of a count return. ``errors`` and ``reads`` hold the cycles of the
+    group's errors and of the reads. On revision 1 software clears the count with a write
+    ``clear_after_read`` cycles after each read, or never when it is 0."""
+    count = ErrorCount(revision)
+    writes = {cycle + clear_after_read for cycle in reads} if clear_after_read else set()
+    errors = set(errors)
+    reads = set(reads)
+    last = max(errors | reads | writes, default=-1)
+    values = []
+    for cycle in range(last + 1):
+        value = count.step(cycle in errors, cycle in reads, cycle in writes)
+        if value is not None:
+            values.append(value)
+    return values
+
+
+# late responses at the root
+
+def root_tag(first_tag, request):
+    """Tag of the ring request that follows the one of first_tag by the given number."""
+    return (first_tag + request) % 2
+
+
+def takes_late_response(request):
+    """Whether the ring request that follows a timed-out read by the given number takes that
+    read's late response as its own, when the response returns while the request waits."""
+    return request > 0 and root_tag(0, request) == root_tag(0, 0)
