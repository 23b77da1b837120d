190c8cc88bad1ef0fa0eb8a5d9f1336883041afa0d5b4cb641bca18a46e451bb  variant b final DEF of release 1.3 (build/b/backend/vt.def, run release-b3)
