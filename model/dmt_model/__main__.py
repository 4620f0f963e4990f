from .transform import twiddle_table

print(f"{'use':8} {'N':>4} {'i':>4} {'C':>7} {'S':>7}")
for use, size, index, cosine, sine in twiddle_table():
    print(f"{use:8} {size:4} {index:4} {cosine:7} {sine:7}")
